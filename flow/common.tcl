source [file join [file dirname [info script]] settings.tcl]

proc read_kit_lefs {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::sram_lefs {
        read_lef $lef
    }
}

proc read_slow_libs {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

# slow and fast corners, each with the cells' and the SRAMs' views
proc read_corner_libs {} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
        read_liberty -corner fast [string map {stdcell_slow_1p08V_125C stdcell_fast_1p32V_m40C slow_1p08V_125C fast_1p32V_m55C} $lib]
    }
}

# gcells over the adjusted capacity in a congestion report of the global router
proc congested_gcells {report} {
    if {![file exists $report]} {
        return 0
    }
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

proc stage_path {name} {
    return [file join $::env(FLOW_DIR) $name]
}

# core box in um: x0 y0 x1 y1
proc core_bounds {} {
    set core [[ord::get_db_block] getCoreArea]
    return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $value}]
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# role of a macro from its master and RTL path: DL_A, DL_B, LOG, or AF, KB, HS with the output index
proc macro_role {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set output ""
    regexp {g_out\D*(\d+)} $name -> output
    switch -glob -- $master {
        RM_IHPSG13_2P_256x32_* {
            if {[string match *u_ram_lo* $name]} { return DL_A }
            if {[string match *u_ram_hi* $name]} { return DL_B }
        }
        RM_IHPSG13_1P_64x64_* {
            if {[string match *u_log* $name]} { return LOG }
            if {[string match *u_host* $name] && $output ne ""} { return "HS $output" }
        }
        RM_IHPSG13_1P_256x32_* {
            if {[string match *u_audio* $name] && $output ne ""} { return "AF $output" }
            if {[string match *u_kept* $name] && $output ne ""} { return "KB $output" }
        }
    }
    return ""
}

proc find_macros {} {
    set macros [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set role [macro_role $inst]
        if {$role eq ""} {
            error "macro [$inst getName] of [[$inst getMaster] getName] has no place in the floorplan"
        }
        dict set macros $role $inst
    }
    return $macros
}

proc output_count {macros} {
    set count 0
    while {[dict exists $macros "KB $count"]} {
        incr count
    }
    return $count
}

proc is_flop {master_name} {
    return [regexp {^sg13g2_s?dfr} $master_name]
}

# standard-cell area in um2, flops counted at the size of their scan twin
proc cell_area_of {inst} {
    set master [$inst getMaster]
    if {[is_flop [$master getName]]} {
        set master [[ord::get_db] findMaster $::scan_flop]
    }
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            set area [expr {$area + [cell_area_of $inst]}]
        }
    }
    return $area
}

proc setup_routing {} {
    set_routing_layers -signal $::signal_layer_min-$::signal_layer_max
    foreach {layer adjustment} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

proc setup_timing {} {
    read_sdc $::env(SDC)
    source [file join $::platform setRC.tcl]
    set_thread_count $::env(THREADS)
}

# row area not covered by blockages, in um2
proc free_row_area {} {
    set block [ord::get_db_block]
    set blockages {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set length [expr {[$box xMax] - [$box xMin]}]
        foreach blocked $blockages {
            lassign $blocked left bottom right top
            if {$bottom < [$box yMax] && $top > [$box yMin]} {
                set overlap [expr {min($right, [$box xMax]) - max($left, [$box xMin])}]
                if {$overlap > 0} {
                    set length [expr {$length - $overlap}]
                }
            }
        }
        set area [expr {$area + [microns $length] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
    }
    return $area
}

# unit of every standard cell from the first part of its name, or for a cell that synthesis
# left unnamed, from the nearest named cell over nets of low fanout
proc cell_units {} {
    set units [dict create]
    set frontier {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[regexp {^(g_out\W*\d+\W*|u_\w+)\.} $name -> unit]} {
            dict set units $inst [string trimright [regsub -all {\W+} $unit _] _]
            lappend frontier $inst
        }
    }
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            set unit [dict get $units $inst]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 20} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {![dict exists $units $neighbour] && ![[$neighbour getMaster] isBlock]} {
                        dict set units $neighbour $unit
                        lappend next $neighbour
                    }
                }
            }
        }
        set frontier $next
    }
    return $units
}

# a point the given distance outside the nearest edge of a box, level with the given point
proc halo_point {box x y distance} {
    lassign $box left bottom right top
    set gaps [list [expr {$x - $left}] [expr {$right - $x}] [expr {$y - $bottom}] [expr {$top - $y}]]
    set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    set x [expr {min(max($x, $left), $right)}]
    set y [expr {min(max($y, $bottom), $top)}]
    switch $side {
        0 { return [list [expr {$left - $distance}] $y] }
        1 { return [list [expr {$right + $distance}] $y] }
        2 { return [list $x [expr {$bottom - $distance}]] }
        3 { return [list $x [expr {$top + $distance}]] }
    }
}

# the buffer that placement put on each port, so that the board load and drive stay off the logic
proc port_buffers {} {
    set buffers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend buffers [$inst getName]
            }
        }
    }
    return [lsort -unique $buffers]
}
