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
# Their centres are rounded to 0.1 um, because the kit's deck flags pins off its grid. Every tap
# reaches the die edge, so that the chip top can join it there. A tap of the inner ring passes
# through a gap in the outer ring, which stays joined on each side of the gap by the TopMetal1
# stripes below it.
set die_width [microns [[$block getDieArea] xMax]]
set die_y0 [[$block getDieArea] yMin]
set die_y1 [[$block getDieArea] yMax]
set core_y0 [microns [[$block getCoreArea] yMin]]
set core_y1 [microns [[$block getCoreArea] yMax]]
set tap_length 20.0
set tap_clearance 5.0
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

proc outer_net {net_name} {
    return [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
}

proc is_outer {net_name side} {
    set own [ring_side $net_name $side]
    set other [ring_side [outer_net $net_name] $side]
    if {$side eq "north"} {
        return [expr {[$own yMin] > [$other yMin]}]
    }
    return [expr {[$own yMin] < [$other yMin]}]
}

# gaps in the outer ring, with the outer net's vias inside them
set gaps [dict create]
foreach side {north south} taps [list $north_taps $south_taps] {
    for {set index 0} {$index < 5} {incr index} {
        set net_name [lindex $taps $index]
        if {![is_outer $net_name $side]} {
            set center [expr {round($die_width * (2 * $index + 1)) / 10.0}]
            dict lappend gaps "[outer_net $net_name] $side" [list [dbu [expr {$center - $tap_length / 2 - $tap_clearance}]] \
                [dbu [expr {$center + $tap_length / 2 + $tap_clearance}]]]
        }
    }
}
dict for {key spans} $gaps {
    lassign $key net_name side
    set ring [ring_side $net_name $side]
    set swire [$ring getSWire]
    lassign [list [$ring xMin] [$ring yMin] [$ring xMax] [$ring yMax] [$ring getWireShapeType]] left bottom right top shape
    foreach box [$swire getWires] {
        if {![$box isVia] || [$box yMin] >= $top || [$box yMax] <= $bottom} {
            continue
        }
        foreach span $spans {
            if {[$box xMin] < [lindex $span 1] && [$box xMax] > [lindex $span 0]} {
                odb::dbSBox_destroy $box
                break
            }
        }
    }
    odb::dbSBox_destroy $ring
    set start $left
    foreach span [lsort -integer -index 0 $spans] {
        odb::dbSBox_create $swire $layer $start $bottom [lindex $span 0] $top $shape
        set start [lindex $span 1]
    }
    odb::dbSBox_create $swire $layer $start $bottom $right $top $shape
    puts [format "pdn: %s ring on the %s edge opened for %d taps of the inner ring" $net_name $side [llength $spans]]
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
        set left [dbu [expr {$center - $tap_length / 2}]]
        set right [dbu [expr {$center + $tap_length / 2}]]
        if {$side eq "north"} {
            set bottom [$ring yMin]
            set top $die_y1
        } else {
            set bottom $die_y0
            set top [$ring yMax]
        }
        odb::dbSBox_create [$ring getSWire] $layer $left $bottom $right $top [$ring getWireShapeType]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $left $bottom $right $top
        $bpin setPlacementStatus FIRM
        puts [format "pdn: %s tap %s at x %.1f um, to the die edge" $side $net_name $center]
    }
}

write_db [stage_path pdn.odb]
write_def [stage_path pdn.def]
