set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# placeable ground
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
set blocked_boxes $macro_boxes
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [microns [$box xMin]] [microns [$box xMax]]]
}

proc inside {x y boxes {margin 0.0}} {
    foreach box $boxes {
        lassign $box left bottom right top
        if {$x > $left - $margin && $x < $right + $margin && $y > $bottom - $margin && $y < $top + $margin} {
            return 1
        }
    }
    return 0
}

proc placeable {x y} {
    set row_bottom [dbu [expr {$::core_y0 + $::row_height * floor(($y - $::core_y0) / $::row_height)}]]
    if {![dict exists $::row_spans $row_bottom]} {
        return 0
    }
    foreach span [dict get $::row_spans $row_bottom] {
        lassign $span left right
        if {$x > $left + 10.0 && $x < $right - 10.0} {
            return [expr {![inside $x $y $::blocked_boxes 10.0]}]
        }
    }
    return 0
}

# nearest placeable point, searched on square rings of 5 um steps
proc free_spot {x y} {
    set step 5.0
    for {set ring 0} {$ring < 100} {incr ring} {
        set best ""
        for {set i -$ring} {$i <= $ring} {incr i} {
            foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
                set px [expr {$x + $dx * $step}]
                set py [expr {$y + $dy * $step}]
                if {[placeable $px $py]} {
                    set distance [expr {hypot($px - $x, $py - $y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $px $py]
                    }
                }
            }
        }
        if {$best ne ""} {
            return [lrange $best 1 2]
        }
    }
    error "clock tree: no free site near ($x, $y)"
}

# Vertical wires run on Metal4, which the macros block, so the vertical leg of a path runs where no
# macro lies between its two heights: between the two ends if it can, else at the nearest clear line
proc leg_x {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set bottom [expr {min($y0, $y1)}]
    set top [expr {max($y0, $y1)}]
    set spans {}
    foreach box $::macro_boxes {
        lassign $box left low right high
        if {$low < $top && $high > $bottom} {
            lappend spans [list [expr {$left - 5.0}] [expr {$right + 5.0}]]
        }
    }
    set best ""
    for {set x $::core_x0} {$x <= $::core_x1} {set x [expr {$x + 5.0}]} {
        set clear 1
        foreach span $spans {
            if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            set cost [expr {abs($x - $x0) + abs($x - $x1) + 0.01 * abs($x - $x1)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $x]
            }
        }
    }
    return [expr {$best eq "" ? $x1 : [lindex $best 1]}]
}

proc route_points {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set leg [leg_x $from $to]
    return [list $from [list $leg $y0] [list $leg $y1] $to]
}

# the point from which the longest path to the given points is shortest, on a grid of 20 x 20
# over the points and the clear legs between them and their centre: with every point at the middle
# of the west column's macros, a grid over the points alone put the west macro branch in the
# middle too, from where every path to a tap runs round a macro's end
proc branch_point {points} {
    set middle [centroid $points]
    set xs [concat [lmap point $points {lindex $point 0}] [lmap point $points {leg_x $middle $point}]]
    set ys [lmap point $points {lindex $point 1}]
    set left [tcl::mathfunc::min {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set width [expr {[tcl::mathfunc::max {*}$xs] - $left}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - $bottom}]
    set best ""
    for {set i 0} {$i <= 20} {incr i} {
        for {set j 0} {$j <= 20} {incr j} {
            set candidate [list [expr {$left + $width * $i / 20.0}] [expr {$bottom + $height * $j / 20.0}]]
            set longest 0.0
            set total 0.0
            foreach point $points {
                set length [path_length [route_points $candidate $point]]
                set longest [expr {max($longest, $length)}]
                set total [expr {$total + $length}]
            }
            set cost [expr {$longest + 0.01 * $total}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $candidate]
            }
        }
    }
    return [free_spot {*}[lindex $best 1]]
}

proc path_length {points} {
    set length 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    return $length
}

# the point at a given distance along a path
proc point_at {points distance} {
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        lassign $a ax ay
        lassign $b bx by
        set step [expr {abs($bx - $ax) + abs($by - $ay)}]
        if {$distance <= $step && $step > 0} {
            set share [expr {$distance / $step}]
            return [list [expr {$ax + ($bx - $ax) * $share}] [expr {$ay + ($by - $ay) * $share}]]
        }
        set distance [expr {$distance - $step}]
    }
    return [lindex $points end]
}

proc pin_location {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [microns $x] [microns $y]]
}

proc centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc is_tree_cell {inst} {
    set cell [get_property $inst liberty_cell]
    return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter] \
        || [get_property $cell is_clock_gate])}]
}

# register clock pins behind an instance of the tree, the macros' pins left out
proc registers_below {inst} {
    set pins {}
    set frontier [list $inst]
    while {[llength $frontier]} {
        set next {}
        foreach cell $frontier {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set net [get_nets -quiet -of_objects $output]
                if {$net eq ""} {
                    continue
                }
                foreach load [get_pins -of_objects $net -filter "direction == input"] {
                    set load_cell [get_property $load instance]
                    if {[is_tree_cell $load_cell]} {
                        lappend next $load_cell
                    } elseif {![[[sta::sta_to_db_inst $load_cell] getMaster] isBlock]} {
                        lappend pins $load
                    }
                }
            }
        }
        set frontier $next
    }
    return $pins
}

set tree_buffers {}

# One buffer of the tree in front of the given loads, at the nearest free site. The buffer and its
# net take the plain names asked for, because the tree builder names its leaves after a tap's net.
proc tree_buffer {name loads location {cell ""}} {
    if {$cell eq ""} {
        set cell $::clock_tree_buffer
    }
    set inst [insert_buffer -buffer_cell $cell -load_pins $loads -load_pins_on_diff_nets \
        -location [free_spot {*}$location] -buffer_name $name -net_name ${name}_clk]
    set db_inst [sta::sta_to_db_inst $inst]
    [[$db_inst findITerm X] getNet] rename ${name}_clk
    $db_inst rename $name
    lappend ::tree_buffers $inst
    return [get_pins -of_objects $inst -filter "direction == input"]
}

# repeaters evenly along a path from its parent, nearest the child first; returns the input that
# the parent drives
proc repeat_path {name loads points repeaters} {
    set length [path_length $points]
    for {set index $repeaters} {$index >= 1} {incr index -1} {
        set loads [tree_buffer ${name}_$index $loads [point_at $points [expr {$length * $index / ($repeaters + 1)}]]]
    }
    return $loads
}

proc repeaters_for {length} {
    return [expr {max(0, int(ceil($length / $::clock_tree_repeater_distance)) - 1)}]
}

# sinks of the clock port
set clock_port [get_property [get_clocks $tree_clock] sources]
set port_net [get_nets -of_objects $clock_port]
set sinks [get_pins -of_objects $port_net -filter "direction == input"]
set port_box [[$block findBTerm [get_full_name $clock_port]] getBBox]
set port_location [list [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] \
    [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]]

# regions, the west macro column and one band per output east of it
# the column is every macro that starts within a halo of the core's west edge
set west_right $core_x0
foreach box $macro_boxes {
    if {[lindex $box 0] < $core_x0 + $halo} {
        set west_right [expr {max($west_right, [lindex $box 2])}]
    }
}
set outputs [output_count [find_macros]]
set band_height [expr {($core_y1 - $core_y0) / $outputs}]

proc region_of {x y} {
    if {$x < $::west_right} {
        return west
    }
    return band_[expr {min($::outputs - 1, int(($::core_y1 - $y) / $::band_height))}]
}

# macro feeds
# Each SRAM shares a tap with the registers that capture its read data, which stand at the halo
# edge by its DOUT pins. Its clock pins take the tap's net and the registers a lead buffer with
# a tree under it, so the macro runs ahead of them by a lead whose path is common down to the tap.
set port_sinks [dict create]
foreach sink $sinks {
    dict set port_sinks [get_full_name $sink] $sink
}
# A capture gate stands in the middle of the registers that it clocks, which line its macro's pin
# edge, so that its tree starts among them. The placer puts a gate by its enable logic: one host
# store's capture gate of the five-output part stood on the far side of its macro, 125 um from its
# registers. A gate whose registers lie across two or more macros of the west column moves too:
# from the placer's place, the tree builder's tree behind the mbist gate ran a branch 450 um east to
# the macros' end and back, and its tap set the five-output part's balance target 0.06 ns after the
# next. The other gates stay where the placer put them: with every gate moved, the four-output
# part's latest register sat behind one of output 3's rule gates, whose registers lie on both sides
# of a host store, and the routed spread came to 0.35 ns (run G19).
proc move_to_registers {gate} {
    set registers [registers_below $gate]
    lassign [free_spot {*}[centroid [lmap pin $registers {pin_location $pin}]]] x y
    set inst [sta::sta_to_db_inst $gate]
    set box [$inst getBBox]
    $inst setLocation [expr {[dbu $x] - [$box getDX] / 2}] [expr {[dbu $y] - [$box getDY] / 2}]
}

# sinks as {pin x y}, cut in two along their longer extent until each part holds no more than
# size, each cut in proportion to the groups on either side
proc split_sinks {members size} {
    if {[llength $members] <= $size} {
        return [list $members]
    }
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $index $members]
    set groups [expr {int(ceil([llength $members] / double($size)))}]
    set cut [expr {int(round([llength $members] * ($groups / 2) / double($groups)))}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $size] [split_sinks [lrange $sorted $cut end] $size]]
}

# A capture gate's tree is built from the registers up: a leaf at the middle of each group of up
# to eight registers, cut by split_sinks, then a level above each group of up to eight leaves, and
# so on, with a root beside the gate wherever the gate would drive more than one buffer. The host
# stores' 64 capture registers stand 700 um along the pin edge, and the tree builder gave them
# three or four levels and 0.65 to 0.88 ns behind the gate: their taps set the balance target of
# every other tap. Built here, they take two levels and about 0.5 ns. The other gates' registers
# lie in clusters up to 1,700 um apart, which this builder left up to 0.28 ns apart (run G19), so
# their trees stay with the tree builder.
proc capture_tree {net} {
    set gate [get_property [get_pins -of_objects $net -filter "direction == output"] instance]
    set name clk_capture_[regsub -all {\s} [dict get $::capture_roles [get_full_name $gate]] _]
    set members {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[is_tree_cell [get_property $load instance]]} {
            error "capture tree $name: [get_full_name $load] is not a register"
        }
        lappend members [list $load {*}[pin_location $load]]
    }
    set registers [llength $members]
    set levels 0
    set buffers 0
    set cell $::capture_leaf_buffer
    while {$levels == 0 || [llength $members] > 1} {
        set groups [split_sinks $members $::fanout_limit]
        set level {}
        foreach group $groups {
            set location [centroid [lmap member $group {lrange $member 1 2}]]
            if {[llength $groups] == 1 && $levels > 0} {
                # the root, beside the gate
                set location [pin_location [get_pins -of_objects $gate -filter "direction == output"]]
            }
            set input [tree_buffer ${name}_${levels}_[llength $level] [lmap member $group {lindex $member 0}] $location $cell]
            lassign [pin_location $input] x y
            lappend level [list $input $x $y]
            [$::block findNet [get_full_name [get_nets -of_objects [get_pins -of_objects [get_property $input instance] \
                -filter "direction == output"]]]] setSigType CLOCK
        }
        incr buffers [llength $level]
        incr levels
        set members $level
        set cell $::capture_branch_buffer
    }
    [$::block findNet [get_full_name $net]] setSigType CLOCK
    puts [format "clock tree: %s, %d registers, %d buffers on %d levels" $name $registers $buffers $levels]
}

# macros that stand between the given register clock pins, with registers below and above each
# within its width
proc macros_between {pins} {
    set points [lmap pin $pins {pin_location $pin}]
    set count 0
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        set below 0
        set above 0
        foreach point $points {
            lassign $point x y
            if {$x > $left && $x < $right} {
                if {$y < $bottom} {
                    incr below
                } elseif {$y > $top} {
                    incr above
                }
            }
        }
        if {$below && $above} {
            incr count
        }
    }
    return $count
}

foreach sink $sinks {
    set cell [get_property $sink instance]
    if {[get_property [get_property $cell liberty_cell] is_clock_gate] && [macros_between [registers_below $cell]] > 1} {
        puts "clock tree: [get_full_name $cell] moves to the middle of its registers, which lie across [macros_between [registers_below $cell]] macros"
        move_to_registers $cell
    }
}

set capture_roles [dict create]
set macro_feeds [dict create]
dict for {role macro} [find_macros] {
    set wrapper [regsub {\.u_macro$} [string map {\\ {}} [$macro getName]] {}]
    set clock_pins {}
    foreach sink [dict keys $port_sinks] {
        if {[string first "$wrapper.u_macro/" $sink] == 0} {
            lappend clock_pins [dict get $port_sinks $sink]
            dict unset port_sinks $sink
        }
    }
    # A single-port wrapper clocks its capture registers through a gate, which stands in place of the
    # lead buffer. A buffer ahead of the gate made those registers another 0.13 ns later.
    set capture_pins {}
    set capture_count 0
    set capture_gate [get_cells -quiet "$wrapper.u_capture_gate.u_cell"]
    if {$capture_gate ne ""} {
        move_to_registers $capture_gate
        dict set capture_roles [get_full_name $capture_gate] $role
        set pin "[get_full_name $capture_gate]/CLK"
        if {[dict exists $port_sinks $pin]} {
            lappend capture_pins [dict get $port_sinks $pin]
            dict unset port_sinks $pin
            set capture_count [llength [registers_below $capture_gate]]
        }
    } else {
        foreach register [get_cells -quiet "$wrapper.*dout_q*"] {
            set pin "[get_full_name $register]/CLK"
            if {[dict exists $port_sinks $pin]} {
                lappend capture_pins [dict get $port_sinks $pin]
                dict unset port_sinks $pin
                incr capture_count
            }
        }
    }
    if {![llength $clock_pins] || !$capture_count} {
        error "macro feed $role: [llength $clock_pins] clock pins and $capture_count capture registers on the clock port"
    }
    set location [free_spot {*}[centroid [lmap pin $capture_pins {pin_location $pin}]]]
    if {$capture_gate ne ""} {
        set lead_input [lindex $capture_pins 0]
    } else {
        set lead_input [tree_buffer clk_lead_[regsub -all {\s} $role _] $capture_pins $location $::macro_lead_buffer]
    }
    dict set macro_feeds $role [list $clock_pins $lead_input $location $capture_count]
}

set region_sinks [dict create]
set sink_points {}
foreach sink [dict values $port_sinks] {
    lassign [pin_location $sink] x y
    lappend sink_points [list $x $y]
    dict lappend region_sinks [region_of $x $y] [list $sink $x $y]
}

# taps
# each region is cut into tiles no larger than the tap span, and into no more tiles than its
# branch buffer may feed beside the region's macro taps, and a tap stands at the centre of the
# sinks of each tile. A region whose macro taps would leave fewer than five tiles hangs them on a
# macro branch of their own instead, which costs one slot.
set fanout_limit 8
set macro_regions [dict create]
dict for {role feed} $macro_feeds {
    lassign [lindex $feed 2] x y
    dict lappend macro_regions [region_of $x $y] $role
}
set taps [dict create]
dict for {region members} $region_sinks {
    set macro_count [expr {[dict exists $macro_regions $region] ? [llength [dict get $macro_regions $region]] : 0}]
    set tile_limit [expr {$fanout_limit - $macro_count}]
    if {$tile_limit < 5} {
        set tile_limit [expr {$fanout_limit - 1}]
    }
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set left [tcl::mathfunc::min {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set width [expr {[tcl::mathfunc::max {*}$xs] - $left + 1.0}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - $bottom + 1.0}]
    set span $clock_tree_tap_span
    while {[set columns [expr {int(ceil($width / $span))}]] * [set rows [expr {int(ceil($height / $span))}]] > $tile_limit} {
        set span [expr {$span * 1.05}]
    }
    set tiles [dict create]
    foreach member $members {
        lassign $member sink x y
        dict lappend tiles "[expr {int(($x - $left) * $columns / $width)}] [expr {int(($y - $bottom) * $rows / $height)}]" $member
    }
    set index 0
    foreach tile [lsort [dict keys $tiles]] {
        set tile_members [dict get $tiles $tile]
        set location [free_spot {*}[centroid [lmap member $tile_members {lrange $member 1 2}]]]
        set input [tree_buffer clk_tap_${region}_$index [lmap member $tile_members {lindex $member 0}] $location]
        dict set taps $region clk_tap_${region}_$index [list $input $location]
        incr index
    }
    puts [format "clock tree: %-7s %5d sinks, %d taps on tiles of %.0f x %.0f um, largest span %.0f um, %d of %d branch loads left to tiles" \
        $region [llength $members] $index [expr {$width / $columns}] [expr {$height / $rows}] $span $tile_limit $fanout_limit]
}

# macro taps, fed like the other taps of their region or from its macro branch
set lead_nets {}
set macro_taps {}
set macro_tap_of [dict create]
set feeds $taps
dict for {region roles} $macro_regions {
    set inputs {}
    set points {}
    foreach role $roles {
        lassign [dict get $macro_feeds $role] clock_pins lead_input location count
        set name clk_tap_[regsub -all {\s} $role _]
        set input [tree_buffer $name [concat $clock_pins [list $lead_input]] $location]
        lappend macro_taps $name
        dict set macro_tap_of $role $name
        dict set taps $region $name [list $input $location]
        lappend inputs $input
        lappend points $location
        set lead_cell [get_property $lead_input instance]
        if {![get_property [get_property $lead_cell liberty_cell] is_clock_gate]} {
            lappend lead_nets [get_nets -of_objects [get_pins -of_objects $lead_cell -filter "direction == output"]]
        }
        puts [format "clock tree: %-7s macro feed %s, %d clock pins and %d capture registers" $region $name \
            [llength $clock_pins] $count]
    }
    if {[dict size [dict get $taps $region]] > $fanout_limit} {
        # Each macro tap lies the same number of repeaters from the macro branch, on the path round
        # the macros, as a register tap from its region's branch. Fed straight from the branch,
        # the four-output part's west macro taps came 0.23 to 0.30 ns later routed than estimated.
        set point [branch_point $points]
        set name clk_macros_$region
        set repeaters 0
        foreach location $points {
            set repeaters [expr {max($repeaters, [repeaters_for [path_length [route_points $point $location]]])}]
        }
        set loads [lmap input $inputs location $points role $roles {
            repeat_path clk_tap_[regsub -all {\s} $role _]_feed $input [route_points $point $location] $repeaters
        }]
        dict set feeds $region $name [list [tree_buffer $name $loads $point] $point]
        puts "clock tree: $region macro taps on the macro branch $name, $repeaters repeaters on each feed"
    } else {
        foreach role $roles {
            set name [dict get $macro_tap_of $role]
            dict set feeds $region $name [dict get $taps $region $name]
        }
    }
}
set tap_buffers [lmap input [concat {*}[lmap {region region_taps} $taps {lmap {name tap} $region_taps {lindex $tap 0}}]] \
    {get_property $input instance}]
set lead_buffers [lmap net $lead_nets {get_property [get_pins -of_objects $net -filter "direction == output"] instance}]
set tap_nets [lmap inst $tap_buffers {get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]}]

# branches
# a branch buffer stands where its longest feed is shortest, and every tap lies the same number of
# repeaters away from it
set branch_points [dict create]
dict for {region region_taps} $feeds {
    dict set branch_points $region [branch_point [lmap {name tap} $region_taps {lindex $tap 1}]]
}
set tap_repeaters 0
dict for {region region_taps} $feeds {
    dict for {name tap} $region_taps {
        set length [path_length [route_points [dict get $branch_points $region] [lindex $tap 1]]]
        set tap_repeaters [expr {max($tap_repeaters, [repeaters_for $length])}]
    }
}
set hub_point [free_spot {*}[centroid $sink_points]]
set branch_repeaters 0
dict for {region point} $branch_points {
    set branch_repeaters [expr {max($branch_repeaters, [repeaters_for [path_length [route_points $hub_point $point]]])}]
}
set branch_inputs {}
dict for {region region_taps} $feeds {
    set point [dict get $branch_points $region]
    set loads {}
    dict for {name tap} $region_taps {
        lassign $tap input location
        lappend loads [repeat_path ${name}_feed $input [route_points $point $location] $tap_repeaters]
    }
    set input [tree_buffer clk_branch_$region $loads $point]
    lappend branch_inputs [repeat_path clk_branch_${region}_feed $input [route_points $hub_point $point] $branch_repeaters]
}

# hub and trunk
set hub_input [tree_buffer clk_hub $branch_inputs $hub_point]
set root_point [free_spot {*}$port_location]
set trunk [route_points $root_point $hub_point]
set trunk_input [repeat_path clk_trunk $hub_input $trunk [repeaters_for [path_length $trunk]]]
tree_buffer clk_root $trunk_input $root_point
puts [format "clock tree: trunk %.0f um from the port to the hub at (%.0f, %.0f), repeaters %d on each branch and %d on each tap feed" \
    [path_length $trunk] {*}$hub_point $branch_repeaters $tap_repeaters]

# trunk wires
# Every net above the taps gets a wide rule, and the global route holds clock nets above the
# leaves to the clock tree layers. The nets are marked as clock nets, because the estimates price a
# signal net by the signal wire values, 0.16 ns slower on average to the taps than routed.
set trunk_nets {}
foreach inst $tree_buffers {
    if {$inst ni $tap_buffers && $inst ni $lead_buffers} {
        lappend trunk_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]]
    }
}
create_ndr -name clock_trunk -width $clock_tree_ndr_scale -spacing $clock_tree_ndr_scale
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
    [$block findNet $net] setSigType CLOCK
}
detailed_placement

# gated trees
# Each gate's tree is built ahead of the taps' trees, so that the tree builder sees the time behind
# each gate and balances it against the tap's other registers. Built in one run with the taps,
# gated registers came out up to 0.9 ns later than the rest of their tap. A capture gate's tree is
# built by capture_tree, the others by the tree builder in one run, which needs every gate on the
# clock port: no gate stands behind another.
# The tree builder keeps a tap's own net to the fanout limit only where the design carries one, and
# the Liberty default alone let it hang up to 27 loads on a tap.
set_max_fanout $fanout_limit [current_design]
set gated_nets {}
set port_gates 0
foreach sink $sinks {
    set cell [get_property $sink instance]
    if {[get_property [get_property $cell liberty_cell] is_clock_gate]} {
        incr port_gates
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {[dict exists $capture_roles [get_full_name $cell]]} {
            capture_tree $net
        } else {
            lappend gated_nets $net
        }
    }
}
set design_gates [llength [get_cells -hierarchical -filter "is_clock_gate == true"]]
if {$design_gates != $port_gates} {
    error "clock tree: $port_gates of $design_gates clock gates on the clock port"
}
clock_tree_synthesis -clk_nets $gated_nets -sink_clustering_size $fanout_limit {*}$tree_options {*}$gated_tree_options \
    {*}$leaf_tree_options
set leaf_nets $lead_nets
foreach inst $tap_buffers net $tap_nets {
    if {[get_full_name $inst] ni $macro_taps} {
        lappend leaf_nets $net
    }
}
clock_tree_synthesis -clk_nets $leaf_nets -sink_clustering_size $fanout_limit {*}$tree_options {*}$leaf_tree_options
set_propagated_clock [all_clocks]

# macro leads
# The timed lead of a macro is the earliest arrival at its capture registers less the latest at
# its clock pins, at the slow corner with derates, plus the pessimism of the common path down to
# its tap, which timing removes. A macro short of its floor gets pads in front of its lead buffer.
proc slow_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 6 $pin}
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at [get_full_name $pin]: $text"
    }
    return [list $early $late]
}

proc macro_lead {role} {
    lassign [dict get $::macro_feeds $role] clock_pins lead_input
    set tap_output [get_pins -of_objects [get_cells [dict get $::macro_tap_of $role]] -filter "direction == output"]
    lassign [slow_arrival $tap_output] tap_early tap_late
    set macro_late [tcl::mathfunc::max {*}[lmap pin $clock_pins {lindex [slow_arrival $pin] 1}]]
    set capture_early [tcl::mathfunc::min {*}[lmap pin [registers_below [get_property $lead_input instance]] {lindex [slow_arrival $pin] 0}]]
    return [expr {$capture_early - $macro_late + $tap_late - $tap_early}]
}

proc lead_floor {role} {
    return [expr {[string match DL_* $role] ? $::macro_lead_floor_delay_line : $::macro_lead_floor}]
}

estimate_parasitics -placement
dict for {role feed} $macro_feeds {
    set lead_input [lindex $feed 1]
    for {set pad 0} {$pad < 4 && [macro_lead $role] < [lead_floor $role] + $macro_lead_margin} {incr pad} {
        set lead_input [tree_buffer clk_lead_[regsub -all {\s} $role _]_pad_$pad $lead_input [pin_location $lead_input] $clock_tree_pad]
        estimate_parasitics -placement
    }
    puts [format "clock tree: macro %-5s lead %.3f ns, floor %.2f ns, %d pads" $role [macro_lead $role] [lead_floor $role] $pad]
}

# tap balance
# A tap whose tile holds no deep gate comes out earlier than one that does. Pad buffers go in front
# of the earlier taps until the middle of each tap's register arrivals, late at the slow corner,
# meets that of the latest tap. The first round puts one pad before every tap that is early by
# more than half a pad, each round measures the delay that a pad adds, and the size of the pad next
# to each tap is picked last.
set tap_registers [dict create]
foreach inst $tap_buffers {
    set pins [registers_below $inst]
    if {[llength $pins]} {
        dict set tap_registers $inst $pins
    } else {
        puts "clock tree: [get_full_name $inst] drives no register and is left as built"
    }
}

proc tap_middle {inst} {
    set late [lmap pin [dict get $::tap_registers $inst] {get_property $pin arrival_max_rise}]
    return [expr {([tcl::mathfunc::min {*}$late] + [tcl::mathfunc::max {*}$late]) / 2}]
}

proc tap_deficits {} {
    estimate_parasitics -placement
    set middles [dict map {inst pins} $::tap_registers {tap_middle $inst}]
    # The target is the latest register tap. A macro tap's capture registers sit behind their gate
    # and come later than any register tap, and padding every tap up to them put the mean arrival,
    # from which the port budgets count, 0.14 ns after release 1.3's at the slow corner. Where the
    # latest capture registers would still come more than clock_capture_room after the target, as
    # on the four-output part of release 1.5 (0.39 ns of skew), the target moves up to that.
    if {![info exists ::balance_target]} {
        set register_middles [dict filter $middles script {inst middle} {expr {[get_full_name $inst] ni $::macro_taps}}]
        set capture_middles [dict filter $middles script {inst middle} {expr {[get_full_name $inst] in $::macro_taps}}]
        set ::balance_target [tcl::mathfunc::max {*}[dict values $register_middles] \
            [expr {[tcl::mathfunc::max {*}[dict values $capture_middles]] - $::clock_capture_room}]]
        foreach {inst middle} [lsort -stride 2 -index 1 -real -decreasing $middles] {
            puts [format "clock tree: tap %-24s middle %.3f ns" [get_full_name $inst] $middle]
        }
        puts [format "clock tree: balance target %.3f ns" $::balance_target]
    }
    return [dict map {inst middle} $middles {expr {$::balance_target - $middle}}]
}

proc add_pad {inst} {
    set input [get_pins -of_objects $inst -filter "direction == input"]
    set count [expr {[dict exists $::pads $inst] ? [llength [dict get $::pads $inst]] : 0}]
    tree_buffer [get_full_name $inst]_pad_$count $input [pin_location $input] $::clock_tree_pad
    dict lappend ::pads $inst [lindex $::tree_buffers end]
}

# half of the 0.1 ns that a pad added in the balance rounds of earlier layouts
set half_pad 0.05
set pads [dict create]
set deficits [tap_deficits]
set added [dict map {inst deficit} $deficits {expr {$deficit > $half_pad}}]
for {set round 0} {$round < 5} {incr round} {
    dict for {inst count} $added {
        for {} {$count > 0} {incr count -1} {
            add_pad $inst
        }
    }
    set before $deficits
    set deficits [tap_deficits]
    set steps {}
    dict for {inst count} $added {
        if {$count > 0} {
            lappend steps [expr {([dict get $before $inst] - [dict get $deficits $inst]) / $count}]
        }
    }
    if {![llength $steps]} {
        break
    }
    set pad_delay [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
    set added [dict map {inst deficit} $deficits {expr {max(0, round($deficit / $pad_delay))}}]
    puts [format "clock tree: balance round %d, %.3f ns a pad, taps %.3f to %.3f ns short of the latest" \
        $round $pad_delay [tcl::mathfunc::min {*}[dict values $deficits]] [tcl::mathfunc::max {*}[dict values $deficits]]]
}
detailed_placement

# pad sizes
set pad_cells [lsort -unique [lmap cell [get_lib_cells */sg13g2_buf_*] {get_name $cell}]]
dict for {inst chain} $pads {
    set pad [lindex $chain end]
    set best ""
    foreach cell $pad_cells {
        replace_cell $pad $cell
        set deficit [expr {$balance_target - [tap_middle $inst]}]
        if {$best eq "" || abs($deficit) < abs([lindex $best 0])} {
            set best [list $deficit $cell]
        }
    }
    replace_cell $pad [lindex $best 1]
}
detailed_placement
set deficits [tap_deficits]
puts [format "clock tree: %d pads, taps %.3f to %.3f ns short of the latest" [llength [concat {*}[dict values $pads]]] \
    [tcl::mathfunc::min {*}[dict values $deficits]] [tcl::mathfunc::max {*}[dict values $deficits]]]
set_dont_touch $tree_buffers
