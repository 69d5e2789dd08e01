# pins of a part whose interface list is first derived (FLOW_DERIVE), by the rules that placed
# release 1.0's pins; sourced by flow/pins.tcl on the macro arrangement

lassign [core_bounds] core_x0 core_y0 core_x1 core_y1
set macros [find_macros]
set outputs [output_count $macros]

proc bbox_of {role} {
    set box [[dict get $::macros $role] getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc bus {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# west: stream input at the spine between the delay-line macros
set spine_bottom [lindex [bbox_of DL_B] 3]
set spine_top [lindex [bbox_of DL_A] 1]
set_io_pin_constraint -region left:$spine_bottom-$spine_top \
    -pin_names [concat clk rst_n [bus rx_data 0 59]]

# east: each output beside its own editor band, clear of its FIFO row, output 0 northmost
set band_height [expr {($core_y1 - $core_y0) / $outputs}]
for {set output 0} {$output < $outputs} {incr output} {
    set top [expr {$core_y1 - $output * $band_height}]
    set bottom [expr {$top - $band_height}]
    lassign [bbox_of "AF $output"] left row_bottom right row_top
    if {$row_top - $top > $bottom - $row_bottom} {
        set top [expr {min($top, $row_bottom)}]
    } else {
        set bottom [expr {max($bottom, $row_top)}]
    }
    set_io_pin_constraint -region right:$bottom-$top \
        -pin_names [lreverse [bus tx_data [expr {60 * $output}] [expr {60 * $output + 59}]]] -group -order
}

# north: register port over the west half of the corridor, where the register block has room
# beside the strips it serves, audio over its own FIFO for output 0 and over the east half of
# the corridor for the others. A corridor too narrow for them at 1 um a pin sends the register
# port over the west part and every audio link over the FIFO rows.
set west_right [lindex [bbox_of DL_A] 2]
foreach role [dict keys $macros] {
    lassign [bbox_of $role] left bottom right top
    if {[regexp {^(DL|LOG|HS)} $role] && $left <= $core_x0} {
        set west_right [expr {max($west_right, $right)}]
    }
}
set row_left [lindex [bbox_of "AF 0"] 0]
set register_pins [concat clk_reg rst_reg_n reg_req reg_we reg_ack reg_irq \
    [bus reg_addr 0 15] [bus reg_wdata 0 31] [bus reg_rdata 0 31]]
set first_audio [concat [bus aud_data 0 31] {aud_valid[0]} {aud_ready[0]}]
set other_audio {}
for {set output 1} {$output < $outputs} {incr output} {
    lappend other_audio {*}[bus aud_data [expr {32 * $output}] [expr {32 * $output + 31}]] \
        "aud_valid\[$output\]" "aud_ready\[$output\]"
}
lassign [bbox_of "AF 0"] left bottom right top
if {$row_left - $west_right >= [llength $register_pins] + [llength $other_audio]} {
    set middle [expr {($west_right + $row_left) / 2}]
    set_io_pin_constraint -region top:$west_right-$middle -pin_names $register_pins
    set_io_pin_constraint -region top:$left-$right -pin_names $first_audio
    if {[llength $other_audio]} {
        set_io_pin_constraint -region top:$middle-$row_left -pin_names $other_audio
    }
} else {
    set_io_pin_constraint -region top:$core_x0-$west_right -pin_names $register_pins
    set_io_pin_constraint -region top:$row_left-$core_x1 -pin_names [concat $first_audio $other_audio]
}

# south: test control under the west part
set_io_pin_constraint -region bottom:$core_x0-$west_right \
    -pin_names {test_mode scan_en mbist_start mbist_done mbist_fail}

# scan ports are not joined until the chains are stitched, so they are set out evenly by hand
set scan_pitch [expr {($core_x1 - $core_x0) / 64.0}]
for {set chain 0} {$chain < 32} {incr chain} {
    set x [expr {$core_x0 + (2 * $chain + 0.5) * $scan_pitch}]
    place_pin -pin_name "scan_in\[$chain\]" -layer Metal4 -location [list $x 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer Metal4 -location [list [expr {$x + $scan_pitch}] 0] \
        -force_to_die_boundary
}

place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance 50 -min_distance 2 -min_distance_in_tracks
