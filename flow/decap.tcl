source [file join [file dirname [info script]] common.tcl]

read_db [stage_path cts.odb]

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# occupied sites
set rows_at [dict create]
foreach row [$block getRows] {
    dict lappend rows_at [lindex [$row getOrigin] 1] $row
}

proc mark_busy {row left right} {
    set origin [lindex [$row getOrigin] 0]
    set first [expr {max(0, ($left - $origin) / $::site_width)}]
    set last [expr {min([$row getSiteCount], ($right - $origin + $::site_width - 1) / $::site_width)}]
    if {$last > $first} {
        lappend ::cells($row) [list $first $last]
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        if {[dict exists $rows_at $y]} {
            foreach row [dict get $rows_at $y] {
                mark_busy $row [$box xMin] [$box xMax]
            }
        }
    }
}

# halos
# The blockages are the 40 um halos in front of the SRAM pin edges. The placer counts them as
# outside the rows, so decaps keep out of them like every other cell.
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
            mark_busy $row [$box xMin] [$box xMax]
        }
    }
}

# logic area by 50 um tile
# logic is every standard cell but fill and decap, spares included, at the tile of its centre
set tile [dbu 50.0]
proc tile_of {x y} {
    return "[expr {($x - $::core_x0) / $::tile}] [expr {($y - $::core_y0) / $::tile}]"
}

proc add_area {table key area} {
    upvar #0 $table sums
    if {[dict exists $sums $key]} {
        set area [expr {[dict get $sums $key] + $area}]
    }
    dict set sums $key $area
}

# the fixed pattern laid before placement counts as decap already there
set logic [dict create]
set logic_area 0.0
set decap [dict create]
set pattern_count 0
set pattern_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
    set key [tile_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[string match sg13g2_decap_* [$master getName]]} {
        add_area decap $key $area
        incr pattern_count
        set pattern_area [expr {$pattern_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        add_area logic $key $area
        set logic_area [expr {$logic_area + $area}]
    }
}

# decap slots
# each free run of sites is cut into decap_8 cells and one decap_4 for a rest of 4 to 6 sites
set decap_8 [$db findMaster sg13g2_decap_8]
set decap_4 [$db findMaster sg13g2_decap_4]
set width_8 [expr {[$decap_8 getWidth] / $site_width}]
set width_4 [expr {[$decap_4 getWidth] / $site_width}]

proc cut_slots {row first last} {
    set position $first
    while {$last - $position >= $::width_4} {
        set master [expr {$last - $position >= $::width_8 ? $::decap_8 : $::decap_4}]
        set sites [expr {$master eq $::decap_8 ? $::width_8 : $::width_4}]
        set x [expr {[lindex [$row getOrigin] 0] + $position * $::site_width}]
        set y [lindex [$row getOrigin] 1]
        set key [tile_of [expr {$x + $sites * $::site_width / 2}] [expr {$y + $::row_height / 2}]]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        dict lappend ::slots $key [list $row $x $master $area]
        incr position $sites
    }
}

set slots [dict create]
set rows_in_order [lsort -command {apply {{a b} {
    lassign [$a getOrigin] ax ay
    lassign [$b getOrigin] bx by
    expr {$ay != $by ? $ay - $by : $ax - $bx}
}}} [$block getRows]]
foreach row $rows_in_order {
    set free_from 0
    set spans [expr {[info exists cells($row)] ? [lsort -integer -index 0 $cells($row)] : {}}]
    lappend spans [list [$row getSiteCount] [$row getSiteCount]]
    foreach span $spans {
        lassign $span first last
        if {$first > $free_from} {
            cut_slots $row $free_from $first
        }
        set free_from [expr {max($free_from, $last)}]
    }
}

# takes free slots of a tile in row order until need is met, and returns what is left of it
proc take_slots {key need} {
    if {![dict exists $::slots $key]} {
        return $need
    }
    set candidates [dict get $::slots $key]
    for {set index 0} {$need > 0 && $index < [llength $candidates]} {incr index} {
        if {![info exists ::used($key,$index)]} {
            set ::used($key,$index) 1
            set area [lindex $candidates $index 3]
            add_area decap $key $area
            set need [expr {$need - $area}]
        }
    }
    return $need
}

dict for {key area} $logic {
    if {![dict exists $slots $key]} {
        continue
    }
    set need [expr {$decap_share * $area}]
    if {[dict exists $decap $key]} {
        set need [expr {$need - [dict get $decap $key]}]
    }
    if {$need <= 0} {
        continue
    }
    set candidates [dict get $slots $key]
    set offered 0.0
    foreach slot $candidates {
        set offered [expr {$offered + [lindex $slot 3]}]
    }
    # an even share of the slots in row order, so the decaps spread over the tile
    set fraction [expr {min(1.0, $need / $offered)}]
    set credit 0.0
    for {set index 0} {$index < [llength $candidates]} {incr index} {
        set slot_area [lindex $candidates $index 3]
        set credit [expr {$credit + $fraction * $slot_area}]
        if {$credit >= $slot_area / 2} {
            set used($key,$index) 1
            add_area decap $key $slot_area
            set need [expr {$need - $slot_area}]
            set credit [expr {$credit - $slot_area}]
        }
    }
    take_slots $key $need
}

# windows of 2 x 2 tiles, stepped by one tile and cut off at the edges of the core
# a tile whose rows are full takes its share from the free sites of its neighbours
set columns [expr {([$core xMax] - $core_x0 + $tile - 1) / $tile}]
set tile_rows [expr {([$core yMax] - $core_y0 + $tile - 1) / $tile}]
proc window_tiles {column row} {
    set keys {}
    foreach dx {0 1} {
        foreach dy {0 1} {
            lappend keys "[expr {$column + $dx}] [expr {$row + $dy}]"
        }
    }
    return $keys
}
proc window_sum {table keys} {
    set sum 0.0
    foreach key $keys {
        if {[dict exists $table $key]} {
            set sum [expr {$sum + [dict get $table $key]}]
        }
    }
    return $sum
}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $tile_rows} {incr row} {
        set keys [window_tiles $column $row]
        set need [expr {$decap_share * [window_sum $logic $keys] - [window_sum $decap $keys]}]
        foreach key $keys {
            set need [take_slots $key $need]
        }
    }
}

# placement
set count 0
set count_8 0
set decap_area 0.0
foreach name [lsort [array names used]] {
    lassign [split $name ,] key index
    lassign [lindex [dict get $slots $key] $index] row x master area
    set inst [odb::dbInst_create $block $master decap_$count]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus PLACED
    incr count
    if {$master eq $decap_8} {
        incr count_8
    }
    set decap_area [expr {$decap_area + $area}]
}

global_connect
check_placement

set worst 1e9
set worst_at ""
set windows 0
set short 0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $tile_rows} {incr row} {
        set keys [window_tiles $column $row]
        set window_logic [window_sum $logic $keys]
        if {$window_logic <= 0} {
            continue
        }
        incr windows
        set share [expr {100.0 * [window_sum $decap $keys] / $window_logic}]
        if {$share < 100.0 * $decap_share - 1e-9} {
            incr short
        }
        if {$share < $worst} {
            set worst $share
            set worst_at [format "(%.0f, %.0f) um" [microns [expr {$core_x0 + $column * $tile}]] \
                [microns [expr {$core_y0 + $row * $tile}]]]
        }
    }
}
puts [format "decap: %d cells added, %d sg13g2_decap_8 and %d sg13g2_decap_4, %.0f um2" \
    $count $count_8 [expr {$count - $count_8}] $decap_area]
puts [format "decap: %d cells of the fixed pattern, %.0f um2" $pattern_count $pattern_area]
puts [format "decap: %.2f%% of %.0f um2 of logic with the pattern" \
    [expr {100.0 * ($decap_area + $pattern_area) / $logic_area}] $logic_area]
puts [format "decap: %d windows of logic, %d under %.0f%%, the lowest %.2f%% at %s" \
    $windows $short [expr {100.0 * $decap_share}] $worst $worst_at]

write_db [stage_path decap.odb]
write_def [stage_path decap.def]
