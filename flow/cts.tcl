source [file join [file dirname [info script]] common.tcl]

read_corner_libs
read_db [stage_path scan_stitch.odb]
setup_timing
set_dont_use $repair_dont_use

proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {![string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name =~ *CLK"]

# clock trees
# clk gets the trunk, branches and taps of clock_trunk.tcl, with a tap for each SRAM and its
# capture registers, and the tree builder makes the leaves under its taps. clk_reg, with few registers, is left to the tree builder. The kit's cells allow
# a fanout of 8, which binds the leaves and every level above them. A distance between buffers is
# left to the tree builder, because 160 um doubled the latency.
set tree_options [expr {[info exists ::env(PNR_CTS_OPTIONS)] ? $::env(PNR_CTS_OPTIONS) : ""}]
# clk_reg's tree is built first, because the tree builder keeps options such as -no_inverters from
# one run to the next, and clk_reg built after the gated trees of clk came 0.15 ns later
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [get_nets -of_objects [get_property [get_clocks clk_reg] sources]] \
    -sink_clustering_size 8 {*}$tree_options

# clk_reg arrival
# The reg_* budgets count from clk_reg's mean arrival, which each part holds to that of its release
# 1.3 tree. Where the tree comes out earlier by more than half a pad, pads go in between the port
# and the tree's root, beside the port, since a pad at the root left a port wire long enough for
# an antenna diode, which stood as a second load on the port.
set_propagated_clock [get_clocks clk_reg]
proc clock_reg_mean {} {
    estimate_parasitics -placement
    set late [lmap pin [register_clock_pins clk_reg] {get_property $pin arrival_max_rise}]
    return [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
}
set clock_reg_target [dict get $clock_reg_arrival $::env(PART)]
set clock_reg_port_net [get_nets -of_objects [get_property [get_clocks clk_reg] sources]]
set clock_reg_port_box [[[ord::get_db_block] findBTerm [get_full_name [get_property [get_clocks clk_reg] sources]]] getBBox]
set clock_reg_port_x [microns [expr {([$clock_reg_port_box xMin] + [$clock_reg_port_box xMax]) / 2}]]
set clock_reg_port_y [microns [expr {([$clock_reg_port_box yMin] + [$clock_reg_port_box yMax]) / 2}]]
set clock_reg_pads {}
while {[llength $clock_reg_pads] < 4 && [clock_reg_mean] < $clock_reg_target - 0.05} {
    set loads [get_pins -of_objects $clock_reg_port_net -filter "direction == input"]
    set name clk_reg_pad_[llength $clock_reg_pads]
    lappend clock_reg_pads [insert_buffer -buffer_cell $clock_tree_pad -load_pins $loads -location [list $clock_reg_port_x $clock_reg_port_y] \
        -buffer_name $name -net_name ${name}_clk]
}
if {[llength $clock_reg_pads]} {
    set_dont_touch $clock_reg_pads
}
puts [format "cts: clk_reg mean arrival %.3f ns at the slow corner against %.3f ns, %d pads" [clock_reg_mean] \
    $clock_reg_target [llength $clock_reg_pads]]

set tree_clock clk
source [file join [file dirname [info script]] clock_trunk.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set late {}
foreach pin [register_clock_pins clk] {
    lappend late [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
foreach pin $sram_pins {
    set arrival [get_property $pin arrival_max_rise]
    puts [format "cts: sram clock %-55s %.3f ns, %+.3f ns from the register mean" [get_full_name $pin] \
        $arrival [expr {$arrival - $register_mean}]]
}

# latest arrival at the slow corner and earliest at the fast one, registers only
proc report_register_latency {} {
    foreach clock {clk clk_reg} {
        set late {}
        set early {}
        foreach pin [register_clock_pins $clock] {
            lappend late [get_property $pin arrival_max_rise]
            lappend early [get_property $pin arrival_min_rise]
        }
        foreach name {late early} corner {slow fast} {
            set values [set $name]
            puts [format "cts: %-7s registers %5d at the %s corner, latency %.3f to %.3f ns, mean %.3f ns" \
                $clock [llength $values] $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
                [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
        }
    }
}

proc report_corners {title} {
    puts "cts: $title"
    foreach corner {slow fast} {
        report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
        report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
    }
    report_tns -max
    report_tns -min
}

# tree report
report_clock_latency -corner slow
report_clock_latency -corner fast
report_clock_skew -corner slow
report_clock_skew -corner fast
report_register_latency

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_corners "before repair"

# timing repair
# hold into the srams needs a margin, because their hold times at the slow corner reach 1.03 ns.
# Routing took another 0.14 ns from their data inputs in run D7, so a hold uncertainty on the
# macro clock pins raises their margin to 0.2 ns during the repair and is taken off after it.
set_max_transition $repair_max_slew [current_design]
set kept_buffers [port_buffers]
set_dont_touch $kept_buffers
repair_design
repair_timing -setup -setup_margin 0.05
set sram_hold_extra 0.1
set_clock_uncertainty -hold $sram_hold_extra $sram_pins
repair_timing -hold -hold_margin 0.1
unset_clock_uncertainty -hold $sram_pins
unset_dont_touch $kept_buffers
global_connect
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -corner slow
report_clock_skew -corner fast
report_register_latency
report_corners "after repair"
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 3 -endpoint_path_count 1 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db [stage_path cts.odb]
write_def [stage_path cts.def]
