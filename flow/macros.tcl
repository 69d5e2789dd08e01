source [file join [file dirname [info script]] common.tcl]

read_db [stage_path floorplan.odb]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [microns [$site getHeight]]
set macros [find_macros]
set outputs [output_count $macros]
puts "macros: [dict size $macros] macros, $outputs output editors"

proc width_of {role} {
    return [microns [[[dict get $::macros $role] getMaster] getWidth]]
}

proc height_of {role} {
    return [microns [[[dict get $::macros $role] getMaster] getHeight]]
}

proc row_snap {y} {
    return [expr {$::core_y0 + $::row_height * round(($y - $::core_y0) / $::row_height)}]
}

# a unit is a stack of abutted macros listed from the top. MX puts the pins on the top edge
# and R0 on the bottom.
proc pin_faces {unit} {
    set top [expr {[lindex $unit 0 1] eq "MX"}]
    set bottom [expr {[lindex $unit end 1] eq "R0"}]
    return [list $top $bottom]
}

# Two masters back to back would join their Metal4 supply straps, which run to both edges, VDD
# of one on VSS of the other, and even two of the same master break the Metal2 spacing rule at
# the seam, because their Metal2 reaches within 0.025 um of the edge. The upper macro of a stack
# therefore starts on the first row boundary clear of the lower one by the n-well spacing, plus
# the n-well overhang of each pin edge that faces the gap. Side by side, pairs stand the n-well
# spacing apart, rounded up to whole sites.
set supply_spacing [microns [[[ord::get_db_tech] findLayer Metal4] getSpacing]]
set site_width [microns [$site getWidth]]
set pair_gap [expr {$site_width * ceil($well_spacing / $site_width - 1e-9)}]

# offsets of the macros of a unit from its bottom, bottom first, and the unit height
proc stack_offsets {unit} {
    set offsets {}
    set top 0.0
    set below ""
    foreach item [lreverse $unit] {
        lassign $item role orient
        set bottom $top
        if {$below ne ""} {
            set pin_edges [expr {($below eq "MX") + ($orient eq "R0")}]
            set gap [expr {max($::supply_spacing, $::well_spacing + $pin_edges * $::macro_well_overhang)}]
            set bottom [expr {$::row_height * ceil(($top + $gap) / $::row_height)}]
        }
        lappend offsets $bottom
        set top [expr {$bottom + [height_of $role]}]
        set below $orient
    }
    return [list $offsets $top]
}

proc unit_height {unit} {
    return [lindex [stack_offsets $unit] 1]
}

# macro footprint with the halo on its pin edge
proc faced_area {units} {
    set area 0.0
    foreach unit $units {
        foreach item $unit {
            set role [lindex $item 0]
            set area [expr {$area + [width_of $role] * ([height_of $role] + $::halo)}]
        }
    }
    return $area
}

# host stores of the northern editors stand above the spine in back-to-back pairs, and those of
# the southern editors below it, each facing north towards its own band. The store of an odd
# last editor goes to the south edge.
set north_stores {}
set south_units {}
set south_store ""
for {set output 0} {$output < $outputs} {incr output} {
    if {$outputs % 2 && $output == $outputs - 1} {
        set south_store "HS $output"
    } elseif {$output < $outputs / 2} {
        lappend north_stores "HS $output"
    } else {
        lappend south_units [list [list "HS $output" MX]]
    }
}
set north_units {}
for {set index 0} {$index < [llength $north_stores]} {incr index 2} {
    if {$index + 1 < [llength $north_stores]} {
        lappend north_units [list [list [lindex $north_stores $index] MX] [list [lindex $north_stores [expr {$index + 1}]] R0]]
    } else {
        lappend north_units [list [list [lindex $north_stores $index] MX]]
    }
}

# the log goes back to back with a delay-line macro, on the half with fewer host stores or on a
# tie on the south half, which keeps the strips under the register port to one pin edge each
set north_count [llength $north_stores]
set south_count [expr {[llength $south_units] + ($south_store ne "")}]
if {$north_count < $south_count} {
    set north_spine_unit {{LOG MX} {DL_A R0}}
    set south_spine_unit {{DL_B MX}}
} else {
    set north_spine_unit {{DL_A R0}}
    set south_spine_unit {{DL_B MX} {LOG R0}}
}
set west_units [concat $north_units $south_units [list $north_spine_unit $south_spine_unit]]

# audio FIFO and kept buffer rows, one double row for each pair of editors
set band_height [expr {$core_height / $outputs}]
set rows {}
set east_units {}
for {set first 0} {$first < $outputs} {incr first 2} {
    if {$first + 1 < $outputs} {
        set second [expr {$first + 1}]
        set seam [row_snap [expr {$core_y1 - $second * $band_height}]]
        lappend rows [list $first MX $seam] [list $second R0 [expr {$seam - $row_height - [height_of "AF $second"]}]]
    } else {
        set top [row_snap [expr {$core_y1 - $first * $band_height}]]
        lappend rows [list $first R0 [expr {$top - [height_of "AF $first"]}]]
    }
}
foreach row $rows {
    lassign $row output orient
    lappend east_units [list [list "AF $output" $orient]] [list [list "KB $output" $orient]]
}
if {$south_store ne ""} {
    lappend east_units [list [list $south_store MX]]
}

# cell area by unit, flops at scan size
set spine_units {u_frontend u_capture u_delay u_bus_fanout}
set units [cell_units]
set editor_area 0.0
set spine_area 0.0
set total_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set area [cell_area_of $inst]
    set total_area [expr {$total_area + $area}]
    set unit [expr {[dict exists $units $inst] ? [dict get $units $inst] : ""}]
    if {[string match g_out* $unit]} {
        set editor_area [expr {$editor_area + $area}]
    } elseif {$unit in $spine_units} {
        set spine_area [expr {$spine_area + $area}]
    }
}
set front_area [expr {$total_area - $editor_area}]

# west-east boundary where both parts reach the same cell density, never inside the west macros
set west_blocked [faced_area $west_units]
set east_blocked [faced_area $east_units]
set balance [expr {$core_x0 + ($front_area * ($core_width * $core_height - $east_blocked) \
    + $editor_area * $west_blocked) / ($core_height * $total_area)}]
set west_right $core_x0
foreach unit $west_units {
    foreach item $unit {
        set west_right [expr {max($west_right, $core_x0 + [width_of [lindex $item 0]])}]
    }
}
set boundary [expr {max($balance, $west_right)}]
set density [expr {$total_area / ($core_width * $core_height - $west_blocked - $east_blocked)}]
puts [format "macros: cells %.0f um2 in editors, %.0f um2 in front (%.0f um2 on the spine), average density %.3f" \
    $editor_area $front_area $spine_area $density]
puts [format "macros: density balance at x %.1f, boundary at x %.1f" $balance $boundary]

# double rows flush with the east edge leave the whole width between them and the west macros
# to the corridor
set row_width [expr {[width_of "AF 0"] + $pair_gap + [width_of "KB 0"]}]
set row_left [expr {$core_x1 - $row_width}]
set placements {}
foreach row $rows {
    lassign $row output orient y
    lappend placements [list "AF $output" $row_left $y $orient]
    lappend placements [list "KB $output" [expr {$row_left + [width_of "AF $output"] + $pair_gap}] $y $orient]
}

# the odd last store stands on the south edge under its own FIFO and reaches west into the
# corridor, so the kept buffer faces open rows at the east edge, where the encoder sits
if {$south_store ne ""} {
    set x [expr {$row_left + [width_of "AF 0"] - [width_of $south_store]}]
    set x [expr {$core_x0 + $site_width * floor(($x - $core_x0) / $site_width + 1e-9)}]
    lappend placements [list $south_store $x $core_y0 MX]
}

# west column from the top, the spine taking the pin faces of both delay-line macros
set stack {}
set faces_above 0
set in_spine 0
foreach item [concat $north_units [list $north_spine_unit spine $south_spine_unit] $south_units] {
    if {$item eq "spine"} {
        lappend stack spine
        set in_spine 1
        continue
    }
    lassign [pin_faces $item] top bottom
    if {!$in_spine} {
        lappend stack [list strip [expr {$faces_above + $top}]]
    }
    lappend stack [list unit $item]
    set faces_above $bottom
    set in_spine 0
}
lappend stack [list strip $faces_above]

# the spine holds the front end, capture and delay-line logic at the average density, spread
# over the width up to the rows because it opens into the corridor. Every other pin face gets
# an equal share of what is left, and at least a halo.
set face_count 0
set fixed_height 0.0
foreach item $stack {
    lassign $item kind value
    if {$kind eq "strip"} {
        incr face_count $value
    } elseif {$kind eq "unit"} {
        set fixed_height [expr {$fixed_height + [unit_height $value]}]
    }
}
set spine_height [expr {$spine_area / ($density * ($row_left - $core_x0)) + 2 * $halo}]
set share [expr {($core_height - $fixed_height - $spine_height - $halo * $face_count) / $face_count}]
if {$share < $halo} {
    set share $halo
    set spine_height [expr {$core_height - $fixed_height - ($share + $halo) * $face_count}]
}
puts [format "macros: west column %.1f um of macros, spine %.1f um, %.1f um free for each of %d other pin faces" \
    $fixed_height $spine_height $share $face_count]
if {$spine_height < 2 * $halo + $share} {
    error "the west column does not fit in a core [format %.1f $core_height] um high"
}

set cursor $core_y1
set above $core_y1
foreach item $stack {
    lassign $item kind value
    if {$kind eq "strip"} {
        set cursor [expr {$cursor - $value * ($share + $halo)}]
    } elseif {$kind eq "spine"} {
        set cursor [expr {$cursor - $spine_height}]
    } else {
        # rounding to rows must not push a unit into the one above it or out of the core
        set height [unit_height $value]
        set y [row_snap [expr {$cursor - $height}]]
        if {$y + $height > $above + 1e-6} {
            set y [expr {$y - $row_height}]
        }
        set y [expr {max($core_y0, $y)}]
        set cursor $y
        set above $y
        foreach macro [lreverse $value] offset [lindex [stack_offsets $value] 0] {
            lassign $macro role orient
            lappend placements [list $role $core_x0 [expr {$y + $offset}] $orient]
        }
    }
}

# corridor beside each double row, halos included, for the trial route to judge
foreach row $rows {
    lassign $row output orient y
    set bottom [expr {$y - $halo}]
    set top [expr {$y + [height_of "AF $output"] + $halo}]
    set reach $core_x0
    foreach placement $placements {
        lassign $placement role x macro_y
        if {[regexp {^(AF|KB)} $role]} {
            continue
        }
        if {$macro_y < $top && $macro_y + [height_of $role] > $bottom} {
            set reach [expr {max($reach, $x + [width_of $role])}]
        }
    }
    if {$reach >= $row_left} {
        error "the row of output $output overlaps the west macros"
    }
    puts [format "macros: corridor beside the row of output %d is %.1f um" $output [expr {$row_left - $reach}]]
}

# place, and keep cells off the pin edges only
foreach placement $placements {
    lassign $placement role x y orient
    set inst [dict get $macros $role]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set width [width_of $role]
    set height [height_of $role]
    if {$orient eq "MX"} {
        set face [list $x [expr {$y + $height}] [expr {$x + $width}] [expr {min($y + $height + $halo, $core_y1)}]]
    } else {
        set face [list $x [expr {max($y - $halo, $core_y0)}] [expr {$x + $width}] $y]
    }
    lassign $face left bottom right top
    if {$top > $bottom} {
        odb::dbBlockage_create $block [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
    }
    puts [format "macros: %-5s %-3s at (%8.2f, %8.2f) %s" $role $orient $x $y [$inst getName]]
}

# gaps inside macro pairs
# A gap of a site or a row inside a pair would open a channel that the global router counts as a
# few tracks and then crowds, so it is obstructed on the layers that the macros block.
set placed {}
foreach placement $placements {
    lassign $placement role x y
    lappend placed [list $x $y [expr {$x + [width_of $role]}] [expr {$y + [height_of $role]}]]
}
set gap_layers {}
foreach layer_name {Metal1 Metal2 Metal3 Metal4} {
    lappend gap_layers [[ord::get_db_tech] findLayer $layer_name]
}
set gap_count 0
for {set first 0} {$first < [llength $placed]} {incr first} {
    lassign [lindex $placed $first] a_left a_bottom a_right a_top
    for {set second [expr {$first + 1}]} {$second < [llength $placed]} {incr second} {
        lassign [lindex $placed $second] b_left b_bottom b_right b_top
        set left [expr {max($a_left, $b_left)}]
        set right [expr {min($a_right, $b_right)}]
        set bottom [expr {max($a_bottom, $b_bottom)}]
        set top [expr {min($a_top, $b_top)}]
        set gap ""
        if {$right > $left && $bottom > $top && $bottom - $top <= $row_height + 1e-6} {
            set gap [list $left $top $right $bottom]
        } elseif {$top > $bottom && $left > $right && $left - $right <= $row_height + 1e-6} {
            set gap [list $right $bottom $left $top]
        }
        if {$gap eq ""} {
            continue
        }
        lassign $gap left bottom right top
        foreach layer $gap_layers {
            odb::dbObstruction_create $block $layer [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
        }
        incr gap_count
    }
}
puts "macros: $gap_count gaps inside macro pairs obstructed"

# row keep-outs
# rows stop where the cells' n-well keeps the n-well spacing from a macro's n-well
set keepout_x [expr {$well_spacing + $cell_well_overhang_x}]
set keepout_y [expr {$well_spacing + $macro_well_overhang + $cell_well_overhang_y}]
puts [format "macros: pair gap %.2f um, row keep-outs %.2f um beside and %.3f um above and below" \
    $pair_gap $keepout_x $keepout_y]
cut_rows -halo_width_x $keepout_x -halo_width_y $keepout_y -row_min_width 20

write_db [stage_path macros.odb]
