set flow [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow common.tcl]

read_kit_lefs
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set misses 0

proc figure {name value ok {limit ""}} {
    set verdict [expr {$ok eq "info" ? "info" : ($ok ? "pass" : "FAIL")}]
    puts [format "%-32s %-44s %-6s %s" $name $value $verdict $limit]
    if {$verdict eq "FAIL"} {
        incr ::misses
    }
}

# decap rule
# Decap area must be at least 4% of the logic area over the core, and every 100 um window that
# holds logic must hold decap. Fill and decap are no logic, spare cells are.
set decap_limit 4.0
set window_tiles 10
set tile [dbu 10.0]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set columns [expr {([$core xMax] - $core_x0 + $tile - 1) / $tile}]
set rows [expr {([$core yMax] - $core_y0 + $tile - 1) / $tile}]

# areas by 10 um tile, at the tile of each cell's centre
# Areas are counted in whole square database units, so that the window sums taken from the
# prefix sums below are exact.
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set logic($column,$row) 0
        set decap($column,$row) 0
    }
}

proc tile_of {box} {
    set column [expr {(([$box xMin] + [$box xMax]) / 2 - $::core_x0) / $::tile}]
    set row [expr {(([$box yMin] + [$box yMax]) / 2 - $::core_y0) / $::tile}]
    return "[expr {min(max($column, 0), $::columns - 1)}],[expr {min(max($row, 0), $::rows - 1)}]"
}

set logic_area 0
set decap_area 0
set count_8 0
set count_4 0
set fixed_count 0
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
    set name [$master getName]
    if {[string match sg13g2_decap_* $name]} {
        set area [expr {[$box getDX] * [$box getDY]}]
        set key [tile_of $box]
        incr decap($key) $area
        incr decap_area $area
        if {$name eq "sg13g2_decap_8"} {
            incr count_8
        } else {
            incr count_4
        }
        if {[$inst isFixed]} {
            incr fixed_count
        }
        lappend decaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    } elseif {[$master getType] eq "CORE_SPACER"} {
        incr fill_count
    } else {
        set area [expr {[$box getDX] * [$box getDY]}]
        set key [tile_of $box]
        incr logic($key) $area
        incr logic_area $area
        lappend others [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    }
}

proc square_microns {area} {
    return [expr {$area / double([$::block getDbUnitsPerMicron]) ** 2}]
}

# overall share
figure decap_cells "[expr {$count_8 + $count_4}] ($count_8 x 8, $count_4 x 4)" info
figure fixed_decap_cells $fixed_count info
figure fill_cells $fill_count info "not counted"
figure logic_area_um2 [format %.0f [square_microns $logic_area]] info
figure decap_area_um2 [format %.0f [square_microns $decap_area]] info
set share [expr {$logic_area > 0 ? 100.0 * $decap_area / $logic_area : 0.0}]
figure decap_share_pct [format %.2f $share] [expr {$share >= $decap_limit}] ">= $decap_limit"

# prefix sums over the tiles, with a zero row and column in front
foreach table {logic decap} {
    for {set column 0} {$column <= $columns} {incr column} {
        set ${table}_sum($column,0) 0
    }
    for {set row 1} {$row <= $rows} {incr row} {
        set ${table}_sum(0,$row) 0
        set line 0
        for {set column 1} {$column <= $columns} {incr column} {
            set line [expr {$line + [set ${table}([expr {$column - 1}],[expr {$row - 1}])]}]
            set ${table}_sum($column,$row) [expr {[set ${table}_sum($column,[expr {$row - 1}])] + $line}]
        }
    }
}

proc window_sum {table column row} {
    upvar #0 ${table}_sum sum
    set right [expr {min($column + $::window_tiles, $::columns)}]
    set top [expr {min($row + $::window_tiles, $::rows)}]
    return [expr {$sum($right,$top) - $sum($column,$top) - $sum($right,$row) + $sum($column,$row)}]
}

# windows
# Windows are 100 um squares with the lower-left corner on a 10 um grid from the core origin,
# up to the first corner whose window reaches the upper or right edge of the core, where it is
# cut off.
set windows 0
set empty 0
set least ""
for {set column 0} {$column <= max(0, $columns - $window_tiles)} {incr column} {
    for {set row 0} {$row <= max(0, $rows - $window_tiles)} {incr row} {
        set window_logic [window_sum logic $column $row]
        if {$window_logic == 0} {
            continue
        }
        incr windows
        set window_decap [window_sum decap $column $row]
        set window_share [expr {100.0 * $window_decap / $window_logic}]
        set place [format "(%.1f, %.1f) um" [microns [expr {$core_x0 + $column * $tile}]] \
            [microns [expr {$core_y0 + $row * $tile}]]]
        if {$window_decap == 0} {
            incr empty
            if {$empty <= 20} {
                puts [format "  window at %s: %.0f um2 of logic, no decap" $place [square_microns $window_logic]]
            }
        }
        if {$least eq "" || $window_share < [lindex $least 0]
                || ($window_share == [lindex $least 0] && $window_logic > [lindex $least 1])} {
            set least [list $window_share $window_logic $window_decap $place]
        }
    }
}
figure windows_of_logic $windows info "100 um, 10 um steps"
figure windows_without_decap $empty [expr {$windows > 0 && $empty == 0}] "0"
if {$least ne ""} {
    lassign $least window_share window_logic window_decap place
    figure least_window_share_pct [format "%.2f at %s" $window_share $place] info
    figure least_window_areas_um2 [format "%.0f logic, %.0f decap" [square_microns $window_logic] \
        [square_microns $window_decap]] info
}

# decaps on cells or in halos
# all boxes are bucketed by 50 um square, so that each decap meets only its neighbours
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend others [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] halo]
}
set bucket [dbu 50.0]
proc buckets_of {left bottom right top} {
    set keys {}
    for {set column [expr {($left - $::core_x0) / $::bucket}]} {$column <= ($right - 1 - $::core_x0) / $::bucket} {incr column} {
        for {set row [expr {($bottom - $::core_y0) / $::bucket}]} {$row <= ($top - 1 - $::core_y0) / $::bucket} {incr row} {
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
