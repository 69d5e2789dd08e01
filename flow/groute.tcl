source [file join [file dirname [info script]] common.tcl]

read_corner_libs
read_db [stage_path decap.odb]
setup_timing
set_propagated_clock [all_clocks]

# routing layers
# Metal3 keeps the 0.2 of the floorplan trial. Holding it back by 0.5, which speeds detailed
# routing on routable blocks, raised the congested gcells from 646 to 1738 here. Clock nets above
# the leaves keep to the clock tree layers.
setup_routing
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_tree_layers

set report [stage_path groute_congestion.rpt]
file delete -force $report
global_route -congestion_report_file $report -allow_congestion -verbose

set overflow_cells [congested_gcells $report]
puts "groute: $overflow_cells congested gcells"

# timing on the global routes, port budgets from the tree
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -global_routing
report_tns -max
report_tns -min

# repair on the global routes
# Placement estimates miss the long nets of the register read data and of the port buffers,
# which read up to 0.6 ns worse once routed (runs B1, B2). They are repaired here on the global
# routes, with the hold margins of the clock tree stage, and only the moved cells' nets are routed again.
set_dont_use $repair_dont_use

# the last repairs of a pass, with the port buffers held, and the end of its incremental route
proc finish_repair {} {
    repair_design -cap_margin $::repair_cap_margin
    repair_timing -setup -setup_margin 0.05
    unset_dont_touch $::kept_buffers
    detailed_placement
    check_placement
    file delete -force $::report
    global_route -end_incremental -congestion_report_file $::report -allow_congestion
    estimate_parasitics -global_routing
}

set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name =~ *CLK"]
global_route -start_incremental
set_max_transition $repair_max_slew [current_design]
# the port buffers are kept out of the repair, because a buffer removal once took the one off
# aud_valid[4], which sign-off's port_buffers check wants on every port
set kept_buffers [port_buffers]
set_dont_touch $kept_buffers
puts "groute: [llength $kept_buffers] port buffers kept"
repair_design
repair_timing -setup -setup_margin 0.05
set_clock_uncertainty -hold 0.1 $sram_pins
repair_timing -hold -hold_margin 0.1
unset_clock_uncertainty -hold $sram_pins
# Sign-off reads capacitance at 1.12 times the extracted value with the fill in place, and a hold
# buffer far from its driver left a sg13g2_buf_1 at 308.9 fF against 300 fF (run Z3), so the
# repair after the hold buffers keeps 15% of each capacitance limit in hand. Hold buffers and
# that repair can load a setup path, so setup is repaired once more.
finish_repair

# second pass on the new routes
# A repair buffer placed across a macro from its loads can be routed round the macro only when the
# incremental route ends, which once left a sg13g2_inv_1 on 0.33 pF in the west column. The
# repairs run once more on the routes of the first pass.
report_tns -max
global_route -start_incremental
set_dont_touch $kept_buffers
finish_repair

# sizing on the last routes
# The incremental route that ends a pass can take a repaired net round a macro, and no repair
# follows it. On the five-output part in run G15 that left a sg13g2_inv_1 at the end of 0.35 pF
# of wire round the host stores, at -0.674 ns, and further passes only moved such nets
# elsewhere. Where setup fails here, a last repair sizes cells and moves none, so that no buffer
# can land across a macro again, and only the nets of the resized cells are routed again.
if {[sta::worst_slack -max] < 0} {
    puts [format "groute: sizing from setup slack %.3f ns" [sta::worst_slack -max]]
    global_route -start_incremental
    repair_timing -setup -setup_margin 0.05 -sequence size
    detailed_placement
    check_placement
    file delete -force $report
    global_route -end_incremental -congestion_report_file $report -allow_congestion
    estimate_parasitics -global_routing
}

# antennas
repair_antennas -ratio_margin 30
check_placement
estimate_parasitics -global_routing

set overflow_cells [congested_gcells $report]
puts "groute: $overflow_cells congested gcells after repair"
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
}
report_tns -max
report_tns -min
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3

write_db [stage_path groute.odb]
