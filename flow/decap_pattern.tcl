source [file join [file dirname [info script]] common.tcl]

read_db [stage_path pdn.odb]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_y0 [$core yMin]
set master [[ord::get_db] findMaster $decap_pattern_master]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set cell_width [$master getWidth]

# pitch
# A window of side L holds a whole cell of a pattern row that crosses it if the cells stand at
# most L - w apart along the row, and a whole pattern row if those rows are at most L - h apart.
# A cell of the pitch gives way to a row-end or edge cell that it would overlap, which stands up
# to w - 1 site further on, so the pitch is L - 2w in whole sites.
set window [dbu $decap_window]
set pitch [expr {($window - 2 * $cell_width) / $site_width * $site_width}]
set row_step [expr {($window - $row_height) / $row_height}]
puts [format "decap_pattern: %s every %.2f um on one row in %d (%.2f um) for %.0f um windows" \
    $decap_pattern_master [microns $pitch] $row_step [microns [expr {$row_step * $row_height}]] $decap_window]

# free sites
# every row less the halos over it, as spans of whole sites by row slot from the bottom of the core
set free [dict create]
set runs [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set origin [lindex [$row getOrigin] 0]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach blockage [$block getBlockages] {
        set blocked [$blockage getBBox]
        if {[$blocked yMin] >= [$box yMax] || [$blocked yMax] <= [$box yMin]} {
            continue
        }
        set cut_left [expr {$origin + ([$blocked xMin] - $origin) / $site_width * $site_width}]
        set cut_right [expr {$origin + ([$blocked xMax] - $origin + $site_width - 1) / $site_width * $site_width}]
        set kept {}
        foreach span $spans {
            lassign $span left right
            if {min($right, $cut_left) > $left} {
                lappend kept [list $left [expr {min($right, $cut_left)}]]
            }
            if {max($left, $cut_right) < $right} {
                lappend kept [list [expr {max($left, $cut_right)}] $right]
            }
        }
        set spans $kept
    }
    set slot [expr {([$box yMin] - $core_y0) / $row_height}]
    foreach span $spans {
        dict lappend free $slot $span
        if {[lindex $span 1] - [lindex $span 0] >= $cell_width} {
            dict lappend runs $slot [list {*}$span $row]
        }
    }
}

proc free_spans {slot} {
    if {[dict exists $::free $slot]} {
        return [lsort -integer -index 0 [dict get $::free $slot]]
    }
    return {}
}

proc intersect {spans others} {
    set common {}
    foreach span $spans {
        lassign $span left right
        foreach other $others {
            set from [expr {max($left, [lindex $other 0])}]
            set to [expr {min($right, [lindex $other 1])}]
            if {$to > $from} {
                lappend common [list $from $to]
            }
        }
    }
    return [lsort -integer -index 0 $common]
}

# parts of a span not covered by sorted, disjoint spans
proc subtract {left right covered} {
    set parts {}
    foreach span $covered {
        lassign $span from to
        if {$to <= $left || $from >= $right} {
            continue
        }
        if {$from > $left} {
            lappend parts [list $left $from]
        }
        set left [expr {max($left, $to)}]
    }
    if {$right > $left} {
        lappend parts [list $left $right]
    }
    return $parts
}

proc site_floor {row x} {
    set origin [lindex [$row getOrigin] 0]
    return [expr {$origin + ($x - $origin) / $::site_width * $::site_width}]
}

proc site_ceil {row x} {
    set origin [lindex [$row getOrigin] 0]
    return [expr {$origin + ($x - $origin + $::site_width - 1) / $::site_width * $::site_width}]
}

# a cell at x unless it would overlap one already taken in the slot
proc take {slot row x rule} {
    set right [expr {$x + $::cell_width}]
    if {[info exists ::taken($slot)]} {
        foreach cell $::taken($slot) {
            if {$x < [lindex $cell 0] + $::cell_width && $right > [lindex $cell 0]} {
                return
            }
        }
    }
    lappend ::taken($slot) [list $x $row]
    dict incr ::rule_counts $rule
}

# both ends of a span and every point of the pitch grid from the core origin between them
proc take_span {slot row left right rule} {
    set first [site_ceil $row $left]
    set last [site_floor $row [expr {$right - $::cell_width}]]
    if {$last < $first} {
        return
    }
    take $slot $row $first $rule
    take $slot $row $last $rule
    set step [expr {($first - $::core_x0 + $::pitch - 1) / $::pitch}]
    for {set x [expr {$::core_x0 + $step * $::pitch}]} {$x <= $last} {incr x $::pitch} {
        take $slot $row [site_ceil $row $x] $rule
    }
}

set rule_counts [dict create side 0 edge 0 grid 0]
set slots [lsort -integer [dict keys $runs]]

# row ends beside macros and halos
# Every row gets a cell at each end that faces a macro or a halo, so no logic cell lies closer
# to the side than it, and a window that takes in only the row ends still holds one.
foreach slot $slots {
    foreach run [dict get $runs $slot] {
        lassign $run left right row
        if {$left > $core_x0} {
            take $slot $row $left side
        }
        if {$right < $core_x1} {
            take $slot $row [expr {$right - $cell_width}] side
        }
    }
}

# rows along horizontal edges
# the stretches of a row with no free site above or below them, beside a halo, a macro, a
# macro gap or the core edge, carry the pattern at the pitch, so a window that takes in only
# the rows beside a halo holds a cell
foreach slot $slots {
    set covered [intersect [free_spans [expr {$slot - 1}]] [free_spans [expr {$slot + 1}]]]
    foreach run [dict get $runs $slot] {
        lassign $run left right row
        foreach stretch [subtract $left $right $covered] {
            take_span $slot $row {*}$stretch edge
        }
    }
}

# row grid
foreach slot $slots {
    if {$slot % $row_step == 0} {
        foreach run [dict get $runs $slot] {
            lassign $run left right row
            take_span $slot $row $left $right grid
        }
    }
}

# fixed cells
set cell_area [cell_area]
set free_area [free_row_area]
set count 0
foreach slot [lsort -integer [array names taken]] {
    foreach cell $taken($slot) {
        lassign $cell x row
        set inst [odb::dbInst_create $block $master decap_pattern_$count]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [lindex [$row getOrigin] 1]
        $inst setPlacementStatus FIRM
        incr count
    }
}
global_connect

set unconnected 0
foreach inst [$block getInsts] {
    if {[string match decap_pattern_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} {
                incr unconnected
            }
        }
    }
}
if {$unconnected > 0} {
    error "decap_pattern: $unconnected supply pins of the pattern are not connected"
}

set area [expr {$count * [microns $cell_width] * [microns $row_height]}]
puts [format "decap_pattern: %d cells, %d at row ends, %d along edges, %d on the row grid" $count \
    [dict get $rule_counts side] [dict get $rule_counts edge] [dict get $rule_counts grid]]
puts [format "decap_pattern: %.0f um2, %.2f%% of %.0f um2 of free rows, %.2f%% of %.0f um2 of cells" \
    $area [expr {100.0 * $area / $free_area}] $free_area [expr {100.0 * $area / $cell_area}] $cell_area]

write_db [stage_path decap_pattern.odb]
write_def [stage_path decap_pattern.def]
