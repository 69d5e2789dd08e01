source [file join [file dirname [info script]] common.tcl]

read_db [stage_path scan_swap.odb]

set block [ord::get_db_block]

# supply nets, macros' array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 6.0 -core_offsets 5.0
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -pitch 100.0 -offset 25.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 10.0 -pitch 150.0 -offset 40.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# the kit's SRAMs bring their supply up on Metal4 only, so Metal5 crosses every macro. Narrow
# stripes leave Metal5 tracks for the signals that pass over the west macros.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 1.2 -pitch 15.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# supply taps on the TopMetal2 ring, five per rail, alternating along the north and south edges.
# Their centres are rounded to 0.1 um, because the kit's deck flags pins off its grid.
set die_width [microns [[$block getDieArea] xMax]]
set core_y0 [microns [[$block getCoreArea] yMin]]
set core_y1 [microns [[$block getCoreArea] yMax]]
set tap_length 20.0
set north_taps {VDD VSS VDD VSS VDD}
set south_taps {VSS VDD VSS VDD VSS}
set layer [[ord::get_db_tech] findLayer TopMetal2]

proc ring_side {net_name side} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $::layer || [$box isVia]} {
                continue
            }
            if {$side eq "north" && [microns [$box yMin]] > $::core_y1} {
                return $box
            }
            if {$side eq "south" && [microns [$box yMax]] < $::core_y0} {
                return $box
            }
        }
    }
    error "no $side ring side on $net_name"
}

foreach side {north south} taps [list $north_taps $south_taps] {
    for {set index 0} {$index < 5} {incr index} {
        set net_name [lindex $taps $index]
        set net [$block findNet $net_name]
        set bterm [$block findBTerm $net_name]
        if {$bterm eq "NULL"} {
            set bterm [odb::dbBTerm_create $net $net_name]
            $bterm setIoType INOUT
            $bterm setSigType [$net getSigType]
            $bterm setSpecial
        }
        set ring [ring_side $net_name $side]
        set center [expr {round($die_width * (2 * $index + 1)) / 10.0}]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [dbu [expr {$center - $tap_length / 2}]] [$ring yMin] \
            [dbu [expr {$center + $tap_length / 2}]] [$ring yMax]
        $bpin setPlacementStatus FIRM
        puts [format "pdn: %s tap %s at x %.1f um" $side $net_name $center]
    }
}

write_db [stage_path pdn.odb]
write_def [stage_path pdn.def]
