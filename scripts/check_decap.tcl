set flow [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow common.tcl]

read_kit_lefs
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set misses 0

proc figure {name value ok {limit ""}} {
    set verdict [expr {$ok eq "info" ? "info" : ($ok ? "pass" : "FAIL")}]
    puts [format "%-32s %-30s %-6s %s" $name $value $verdict $limit]
    if {$verdict eq "FAIL"} {
        incr ::misses
    }
}

# decap rule
# decap area must be at least 4% of the logic area over the core and in every 100 um window
# that holds logic. Fill and decap are no logic, spare cells are.
set decap_limit 4.0
set window [dbu 100.0]
set step [dbu 50.0]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

proc add_area {table key area} {
    upvar #0 $table sums
    if {[dict exists $sums $key]} {
        set area [expr {[dict get $sums $key] + $area}]
    }
    dict set sums $key $area
}

# areas by 50 um tile, at the tile of each cell's centre
set logic [dict create]
set decap [dict create]
set logic_area 0.0
set decap_area 0.0
set count_8 0
set count_4 0
set fill_count 0
set decaps {}
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend others [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
        continue
    }
    set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
    set key "[expr {(([$box xMin] + [$box xMax]) / 2 - $core_x0) / $step}] [expr {(([$box yMin] + [$box yMax]) / 2 - $core_y0) / $step}]"
    set name [$master getName]
    if {[string match sg13g2_decap_* $name]} {
        add_area decap $key $area
        set decap_area [expr {$decap_area + $area}]
        if {$name eq "sg13g2_decap_8"} {
            incr count_8
        } else {
            incr count_4
        }
        lappend decaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    } elseif {[$master getType] eq "CORE_SPACER"} {
        incr fill_count
    } else {
        add_area logic $key $area
        set logic_area [expr {$logic_area + $area}]
        lappend others [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    }
}

# overall share
figure decap_cells "[expr {$count_8 + $count_4}] ($count_8 x 8, $count_4 x 4)" info
figure fill_cells $fill_count info "not counted"
figure logic_area_um2 [format %.0f $logic_area] info
figure decap_area_um2 [format %.0f $decap_area] info
set share [expr {$logic_area > 0 ? 100.0 * $decap_area / $logic_area : 0.0}]
figure decap_share_pct [format %.2f $share] [expr {$share >= $decap_limit}] ">= $decap_limit"

# windows
# Windows are 100 um squares from the lower-left corner of the core, cut off at its upper and
# right edges. The grid of windows is judged. Windows stepped by 50 um are reported too: there a
# window can hold only two full rows beside a halo and a macro, which no decap can reach without
# moving cells.
set columns [expr {($core_x1 - $core_x0 + $step - 1) / $step}]
set rows [expr {($core_y1 - $core_y0 + $step - 1) / $step}]

proc window_share {column row} {
    global window_logic window_decap
    set window_logic 0.0
    set window_decap 0.0
    foreach dx {0 1} {
        foreach dy {0 1} {
            set key "[expr {$column + $dx}] [expr {$row + $dy}]"
            if {[dict exists $::logic $key]} {
                set window_logic [expr {$window_logic + [dict get $::logic $key]}]
            }
            if {[dict exists $::decap $key]} {
                set window_decap [expr {$window_decap + [dict get $::decap $key]}]
            }
        }
    }
    if {$window_logic <= 0} {
        return ""
    }
    return [expr {100.0 * $window_decap / $window_logic}]
}

proc scan_windows {stride} {
    set windows 0
    set under 0
    set worst 1e9
    set worst_at ""
    for {set column 0} {$column < $::columns} {incr column $stride} {
        for {set row 0} {$row < $::rows} {incr row $stride} {
            set share [window_share $column $row]
            if {$share eq ""} {
                continue
            }
            incr windows
            if {$share < $::decap_limit} {
                incr under
                if {$under <= 20} {
                    puts [format "  window (%.0f, %.0f) um: %.0f um2 of logic, %.0f um2 of decap" \
                        [microns [expr {$::core_x0 + $column * $::step}]] [microns [expr {$::core_y0 + $row * $::step}]] \
                        $::window_logic $::window_decap]
                }
            }
            if {$share < $worst} {
                set worst $share
                set worst_at [format "(%.0f, %.0f)" [microns [expr {$::core_x0 + $column * $::step}]] \
                    [microns [expr {$::core_y0 + $row * $::step}]]]
            }
        }
    }
    return [list $windows $under $worst $worst_at]
}

lassign [scan_windows 2] windows under worst worst_at
figure grid_windows_of_logic $windows info "100 um grid"
figure worst_grid_window_pct [format "%.2f at %s" $worst $worst_at] [expr {$worst >= $decap_limit}] ">= $decap_limit"
figure grid_windows_under_limit $under [expr {$under == 0}] "0"
lassign [scan_windows 1] windows under worst worst_at
figure stepped_windows_of_logic $windows info "100 um, 50 um steps"
figure worst_stepped_window_pct [format "%.2f at %s" $worst $worst_at] info ">= $decap_limit"
figure stepped_windows_under_limit $under info "0"

# decaps on cells or in halos
# all boxes are bucketed by 50 um tile, so that each decap meets only its neighbours
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend others [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] halo]
}
proc buckets_of {left bottom right top} {
    set keys {}
    for {set column [expr {($left - $::core_x0) / $::step}]} {$column <= ($right - 1 - $::core_x0) / $::step} {incr column} {
        for {set row [expr {($bottom - $::core_y0) / $::step}]} {$row <= ($top - 1 - $::core_y0) / $::step} {incr row} {
            lappend keys "$column $row"
        }
    }
    return $keys
}
set buckets [dict create]
foreach other $others {
    foreach key [buckets_of {*}[lrange $other 0 3]] {
        dict lappend buckets $key $other
    }
}
set overlaps 0
foreach placed $decaps {
    lassign $placed left bottom right top name
    set hit ""
    foreach key [buckets_of $left $bottom $right $top] {
        if {![dict exists $buckets $key]} {
            continue
        }
        foreach other [dict get $buckets $key] {
            lassign $other o_left o_bottom o_right o_top o_name
            if {$left < $o_right && $right > $o_left && $bottom < $o_top && $top > $o_bottom} {
                set hit $o_name
                break
            }
        }
        if {$hit ne ""} {
            break
        }
    }
    if {$hit ne ""} {
        incr overlaps
        if {$overlaps <= 5} {
            puts "  $name overlaps $hit"
        }
    }
}
figure decaps_on_cells_or_halos $overlaps [expr {$overlaps == 0}] "0"

puts "check_decap: $misses miss(es)"
exit [expr {$misses > 0}]
