set flow [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow common.tcl]

read_kit_lefs
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set misses 0

proc figure {name value ok {limit ""}} {
    set verdict [expr {$ok ? "pass" : "FAIL"}]
    puts [format "%-32s %-24s %-6s %s" $name $value $verdict $limit]
    if {!$ok} {
        incr ::misses
    }
}

proc rect_of {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc box_of {object} {
    set box [$object getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set core [rect_of [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set die [rect_of [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set macros [find_macros]
set outputs [output_count $macros]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# outline and utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# the aspect ratio is the die's, within row and site rounding
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
figure die_aspect_ratio [format %.4f $aspect] [expr {abs($aspect - 1.5) <= 0.003}] "1.5 +-0.2%"
figure die_um [format "%.2f x %.2f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]] 1 ""
figure core_um [format "%.2f x %.2f" $core_width $core_height] 1 ""
set placed_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
figure placed_utilization_pct [format %.1f $placed_utilization] [expr {$placed_utilization <= 70.0}] "<= 70"

# macro orientation, grid, rows and halos
set grid [[ord::get_db_tech] getManufacturingGrid]
set blockages {}
foreach blockage [$block getBlockages] {
    lappend blockages [box_of $blockage]
}
proc on_row {y} {
    set rows [expr {($y - $::core_y0) / $::row_height}]
    return [expr {abs($rows - round($rows)) < 1e-6}]
}
proc touching {box side} {
    lassign $box left bottom right top
    set found {}
    foreach blocked $::blockages {
        lassign $blocked b_left b_bottom b_right b_top
        if {$b_right <= $left || $b_left >= $right} {
            continue
        }
        if {($side eq "top" && abs($b_bottom - $top) < 1e-6) || ($side eq "bottom" && abs($b_top - $bottom) < 1e-6)} {
            lappend found $blocked
        }
    }
    return $found
}
set bad_orient 0
set off_grid 0
set off_row 0
set halo_misses 0
set macro_boxes {}
dict for {role inst} $macros {
    lappend macro_boxes [box_of $inst]
}
dict for {role inst} $macros {
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
        incr bad_orient
        puts "  $role [$inst getName] is $orient"
    }
    set location [$inst getLocation]
    set site_steps [expr {([lindex $location 0] - [dbu $core_x0]) / double([dbu $site_width])}]
    if {[lindex $location 0] % $grid || [lindex $location 1] % $grid || abs($site_steps - round($site_steps)) > 1e-6} {
        incr off_grid
        puts "  $role [$inst getName] is off the manufacturing or site grid"
    }
    set box [box_of $inst]
    lassign $box left bottom right top
    set flush [expr {[on_row $bottom] || [on_row $top]}]
    foreach other $macro_boxes {
        if {abs([lindex $other 3] - $bottom) < 1e-6 || abs([lindex $other 1] - $top) < 1e-6} {
            set flush 1
        }
    }
    if {!$flush} {
        incr off_row
        puts "  $role [$inst getName] has neither edge on a row boundary or another macro"
    }
    if {$orient in {R0 MX}} {
        set pin_side [expr {$orient eq "MX" ? "top" : "bottom"}]
        set bare_side [expr {$orient eq "MX" ? "bottom" : "top"}]
        set faces [touching $box $pin_side]
        set depth 0.0
        foreach face $faces {
            set depth [expr {max($depth, [lindex $face 3] - [lindex $face 1])}]
        }
        set edge_gap [expr {$pin_side eq "top" ? $core_y1 - $top : $bottom - $core_y0}]
        if {$depth < min($halo, $edge_gap) - 1e-6} {
            incr halo_misses
            puts "  $role [$inst getName] has [format %.1f $depth] um of halo on its pin edge"
        }
        if {[llength [touching $box $bare_side]]} {
            incr halo_misses
            puts "  $role [$inst getName] has a halo on its pinless edge"
        }
    }
}
figure macro_orientation_misses $bad_orient [expr {$bad_orient == 0}] "R0 or MX"
figure macro_off_grid $off_grid [expr {$off_grid == 0}] "0, manufacturing and site grid"
figure macro_off_row $off_row [expr {$off_row == 0}] "0"
figure halo_misses $halo_misses [expr {$halo_misses == 0}] "pin edges only, $halo um"

set cells_in_halos 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    lassign [box_of $inst] left bottom right top
    foreach blocked $blockages {
        lassign $blocked b_left b_bottom b_right b_top
        if {$left < $b_right && $right > $b_left && $bottom < $b_top && $top > $b_bottom} {
            incr cells_in_halos
            break
        }
    }
}
figure cells_in_keepouts $cells_in_halos [expr {$cells_in_halos == 0}] "0"

# well keep-outs
# macros facing each other keep the n-well spacing, and every row keeps the keep-outs that
# flow/macros.tcl derives from it
set keepout_x [expr {$well_spacing + $cell_well_overhang_x}]
set keepout_y [expr {$well_spacing + $macro_well_overhang + $cell_well_overhang_y}]
proc box_gap {a b} {
    lassign $a a_left a_bottom a_right a_top
    lassign $b b_left b_bottom b_right b_top
    set dx [expr {max($b_left - $a_right, $a_left - $b_right, 0.0)}]
    set dy [expr {max($b_bottom - $a_top, $a_bottom - $b_top, 0.0)}]
    return [list $dx $dy]
}
set macro_orients {}
dict for {role inst} $macros {
    lappend macro_orients [$inst getOrient]
}
# the pin edge of an R0 macro is its lower edge and that of an MX macro its upper edge, and the
# n-well reaches past it
proc needed_gap {first second dx dy} {
    if {$dy == 0.0} {
        return $::well_spacing
    }
    set boxes [list [lindex $::macro_boxes $first] [lindex $::macro_boxes $second]]
    set orients [list [lindex $::macro_orients $first] [lindex $::macro_orients $second]]
    set lower [expr {[lindex $boxes 0 1] < [lindex $boxes 1 1] ? 0 : 1}]
    set pin_edges [expr {([lindex $orients $lower] eq "MX") + ([lindex $orients [expr {1 - $lower}]] eq "R0")}]
    return [expr {$::well_spacing + $pin_edges * $::macro_well_overhang}]
}
set close_macros 0
set least_macro_gap ""
for {set first 0} {$first < [llength $macro_boxes]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $macro_boxes]} {incr second} {
        lassign [box_gap [lindex $macro_boxes $first] [lindex $macro_boxes $second]] dx dy
        set gap [expr {hypot($dx, $dy)}]
        if {$least_macro_gap eq "" || $gap < $least_macro_gap} {
            set least_macro_gap $gap
        }
        set needed [needed_gap $first $second $dx $dy]
        if {$gap < $needed - 1e-6} {
            incr close_macros
            puts [format "  macros %d and %d stand %.3f um apart, %.3f um needed" $first $second $gap $needed]
        }
    }
}
figure macro_well_gap_um [format %.3f $least_macro_gap] [expr {$close_macros == 0}] "$well_spacing, plus $macro_well_overhang for each facing pin edge"
set close_rows 0
foreach row [$block getRows] {
    set row_box [box_of $row]
    foreach box $macro_boxes {
        lassign [box_gap $row_box $box] dx dy
        if {($dy == 0.0 && $dx < $keepout_x - 1e-6) || ($dx == 0.0 && $dy < $keepout_y - 1e-6) \
            || ($dx > 0.0 && $dy > 0.0 && hypot($dx - $cell_well_overhang_x, $dy - $cell_well_overhang_y - $macro_well_overhang) < $well_spacing - 1e-6)} {
            incr close_rows
            puts [format "  row %s stands %.3f / %.3f um from a macro" [$row getName] $dx $dy]
        }
    }
}
figure rows_in_well_keepouts $close_rows [expr {$close_rows == 0}] [format "%.2f um beside, %.3f um above and below" $keepout_x $keepout_y]

# zones, the west part up to the middle of the corridor and one band per editor. The corridor
# runs from the west column to the rows, so a store on the south edge does not move it.
set west_right $core_x0
set row_left $core_x1
dict for {role inst} $macros {
    lassign [box_of $inst] left bottom right top
    if {[regexp {^(AF|KB)} $role]} {
        set row_left [expr {min($row_left, $left)}]
    } elseif {$left <= $core_x0 + 1e-6} {
        set west_right [expr {max($west_right, $right)}]
    }
}
set boundary [expr {($west_right + $row_left) / 2}]
set zones [list west [list $core_x0 $core_y0 $boundary $core_y1]]
set band_height [expr {$core_height / $outputs}]
for {set output 0} {$output < $outputs} {incr output} {
    set top [expr {$core_y1 - $output * $band_height}]
    lappend zones "editor_$output" [list $boundary [expr {$top - $band_height}] $core_x1 $top]
}

proc free_area {zone} {
    lassign $zone z_left z_bottom z_right z_top
    set area 0.0
    foreach row [[ord::get_db_block] getRows] {
        lassign [box_of $row] left bottom right top
        set middle [expr {($bottom + $top) / 2}]
        if {$middle < $z_bottom || $middle >= $z_top} {
            continue
        }
        set left [expr {max($left, $z_left)}]
        set right [expr {min($right, $z_right)}]
        if {$right <= $left} {
            continue
        }
        set spans {}
        foreach blocked $::blockages {
            lassign $blocked b_left b_bottom b_right b_top
            if {$b_bottom < $top && $b_top > $bottom && $b_right > $left && $b_left < $right} {
                lappend spans [list [expr {max($b_left, $left)}] [expr {min($b_right, $right)}]]
            }
        }
        set length [expr {$right - $left}]
        set reach $left
        foreach span [lsort -real -index 0 $spans] {
            lassign $span s_left s_right
            set s_left [expr {max($s_left, $reach)}]
            if {$s_right > $s_left} {
                set length [expr {$length - ($s_right - $s_left)}]
                set reach $s_right
            }
        }
        set area [expr {$area + $length * ($top - $bottom)}]
    }
    return $area
}

set zone_cells [dict create]
foreach {name zone} $zones {
    dict set zone_cells $name 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    lassign [box_of $inst] left bottom right top
    set x [expr {($left + $right) / 2}]
    set y [expr {($bottom + $top) / 2}]
    foreach {name zone} $zones {
        lassign $zone z_left z_bottom z_right z_top
        if {$x >= $z_left && $x < $z_right && $y >= $z_bottom && $y < $z_top} {
            dict set zone_cells $name [expr {[dict get $zone_cells $name] + ($right - $left) * ($top - $bottom)}]
            break
        }
    }
}
set total_free 0.0
set zone_free [dict create]
foreach {name zone} $zones {
    dict set zone_free $name [free_area $zone]
    set total_free [expr {$total_free + [dict get $zone_free $name]}]
}
set average [expr {100.0 * $cell_area / $total_free}]
figure core_density_pct [format %.1f $average] 1 ""
foreach {name zone} $zones {
    set density [expr {100.0 * [dict get $zone_cells $name] / [dict get $zone_free $name]}]
    figure "density_${name}_pct" [format "%.1f (%.0f um2 free)" $density [dict get $zone_free $name]] \
        [expr {abs($density - $average) <= 5.0}] "average +-5"
}

# pins
proc side_of {x y} {
    set distances [list [expr {$x - $::die_x0}] left [expr {$::die_x1 - $x}] right \
        [expr {$y - $::die_y0}] bottom [expr {$::die_y1 - $y}] top]
    set best [lindex [lsort -real -stride 2 -index 0 $distances] 1]
    return $best
}
set expected {
    clk left rst_n left rx_data* left tx_data* right
    clk_reg top rst_reg_n top reg_* top aud_* top
    test_mode bottom scan_* bottom mbist_* bottom
}
set wrong_side 0
set unplaced 0
set high_pins 0
set tx_span [dict create]
set supply_taps [dict create]
set max_layer [[[ord::get_db_tech] findLayer $signal_layer_max] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        incr unplaced
        puts "  port $name has no pin"
        continue
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            set side [side_of $x $y]
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] in {POWER GROUND}} {
                set on_edge [expr {[$box yMax] == [[$block getDieArea] yMax] || [$box yMin] == [[$block getDieArea] yMin]}]
                dict lappend supply_taps $name [list $side [[$box getTechLayer] getName] $on_edge]
                continue
            }
            if {$level > $max_layer} {
                incr high_pins
            }
            set want ""
            foreach {pattern edge} $expected {
                if {[string match $pattern $name]} {
                    set want $edge
                    break
                }
            }
            if {$want ne $side} {
                incr wrong_side
                puts "  port $name is on the $side edge, not $want"
            }
            if {[regexp {^tx_data\[(\d+)\]$} $name -> bit]} {
                set output [expr {$bit / 60}]
                if {[dict exists $tx_span $output]} {
                    lassign [dict get $tx_span $output] low high
                    dict set tx_span $output [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
                } else {
                    dict set tx_span $output [list $y $y]
                }
            }
        }
    }
}
figure unplaced_ports $unplaced [expr {$unplaced == 0}] "0"
figure ports_on_wrong_edge $wrong_side [expr {$wrong_side == 0}] "interface table"
set out_of_order 0
for {set output 1} {$output < $outputs} {incr output} {
    if {[lindex [dict get $tx_span [expr {$output - 1}]] 0] <= [lindex [dict get $tx_span $output] 1]} {
        incr out_of_order
    }
}
figure tx_outputs_out_of_order $out_of_order [expr {$out_of_order == 0}] "output 0 northmost"
foreach net {VDD VSS} {
    set north 0
    set south 0
    set bad_layer 0
    if {[dict exists $supply_taps $net]} {
        foreach tap [dict get $supply_taps $net] {
            lassign $tap side layer on_edge
            if {$side eq "top"} { incr north }
            if {$side eq "bottom"} { incr south }
            if {$layer ne "TopMetal2" || !$on_edge} { incr bad_layer }
        }
    }
    set ok [expr {$north + $south == 5 && abs($north - $south) == 1 && $bad_layer == 0}]
    figure "supply_taps_$net" "$north north, $south south" $ok "5 on TopMetal2 at the die edge, 3 and 2"
}

# TopMetal2 lines over 5 um wide keep 5 um apart where they run side by side for over 50 um
set wide_lines {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            lassign [rect_of $box] left bottom right top
            if {min($right - $left, $top - $bottom) > 5.0} {
                lappend wide_lines [list $net_name $left $bottom $right $top]
            }
        }
    }
}
set tm2_misses 0
set tm2_closest 1e9
for {set first 0} {$first < [llength $wide_lines]} {incr first} {
    lassign [lindex $wide_lines $first] net_a a_left a_bottom a_right a_top
    for {set second [expr {$first + 1}]} {$second < [llength $wide_lines]} {incr second} {
        lassign [lindex $wide_lines $second] net_b b_left b_bottom b_right b_top
        set run_x [expr {min($a_right, $b_right) - max($a_left, $b_left)}]
        set run_y [expr {min($a_top, $b_top) - max($a_bottom, $b_bottom)}]
        set gap_x [expr {-$run_x}]
        set gap_y [expr {-$run_y}]
        foreach run [list $run_x $run_y] gap [list $gap_y $gap_x] {
            if {$run > 50.0 && $gap > 0.0} {
                set tm2_closest [expr {min($tm2_closest, $gap)}]
                if {$gap < 5.0} {
                    incr tm2_misses
                }
            }
        }
    }
}
figure topmetal2_closest_wide_lines_um [format %.2f $tm2_closest] [expr {$tm2_misses == 0}] ">= 5.0 over 50 um runs"

# routing layers
set layer_min [[[ord::get_db_tech] findLayer $signal_layer_min] getRoutingLevel]
set metal1 [[[ord::get_db_tech] findLayer Metal1] getRoutingLevel]
set metal5 [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
figure signal_layers "$signal_layer_min-$signal_layer_max" \
    [expr {$layer_min >= $metal1 && $max_layer == $metal5}] "within Metal1-Metal5, top Metal5"
figure signal_pins_above_top_layer $high_pins [expr {$high_pins == 0}] "0"
set high_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $max_layer} {
            incr high_wires
            break
        }
    }
}
figure signal_nets_above_top_layer $high_wires [expr {$high_wires == 0}] "0"

# scan
set flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[is_flop $master_name]} {
        incr flops
        if {$master_name ne $scan_flop} {
            incr plain_flops
        }
    }
}
figure flops $flops [expr {$flops > 0}] ""
figure flops_not_scan $plain_flops [expr {$plain_flops == 0}] "all $scan_flop"

# spare groups within reach of every logic cell
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+_\d+)_(\w+)$} [$inst getName] -> group role]} {
        lassign [box_of $inst] left bottom right top
        dict set groups $group $role [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
    }
}
set buckets [dict create]
set complete 0
dict for {group members} $groups {
    if {[llength [dict keys $members]] < 6} {
        continue
    }
    incr complete
    lassign [dict get $members flop] x y
    dict lappend buckets "[expr {int($x / $spare_reach)}] [expr {int($y / $spare_reach)}]" [list $x $y]
}
set far 0
set worst 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
        continue
    }
    lassign [box_of $inst] left bottom right top
    set x [expr {($left + $right) / 2}]
    set y [expr {($bottom + $top) / 2}]
    set column [expr {int($x / $spare_reach)}]
    set row [expr {int($y / $spare_reach)}]
    set nearest 1e9
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$column + $dx}] [expr {$row + $dy}]"
            if {![dict exists $buckets $key]} {
                continue
            }
            foreach point [dict get $buckets $key] {
                set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
                set nearest [expr {min($nearest, $distance)}]
            }
        }
    }
    set worst [expr {max($worst, $nearest)}]
    if {$nearest > $spare_reach} {
        incr far
    }
}
figure spare_groups $complete [expr {$complete > 0}] ""
figure spare_worst_distance_um [format %.1f $worst] [expr {$worst <= $spare_reach}] "<= $spare_reach (Manhattan)"
figure cells_beyond_spare_reach $far [expr {$far == 0}] "0"

puts "check_floorplan: $misses miss(es)"
exit [expr {$misses > 0}]
