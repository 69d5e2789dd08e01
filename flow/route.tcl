source [file join [file dirname [info script]] common.tcl]

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {stdcell_slow_1p08V_125C stdcell_fast_1p32V_m40C slow_1p08V_125C fast_1p32V_m55C} $lib]
}
read_db [stage_path groute.odb]
setup_timing
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
setup_routing

# gate on the global route
set overflow_cells 0
set report [stage_path groute_congestion.rpt]
if {[file exists $report]} {
    set channel [open $report]
    set overflow_cells [regexp -all -line {^violation type:} [read $channel]]
    close $channel
}
estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -max]
puts [format "route: %d congested gcells, setup slack %.3f ns on the global routes" $overflow_cells $setup_slack]
if {$overflow_cells > 0 || $setup_slack < -0.13} {
    puts "route: FAIL, the global route is not ready for detailed routing"
    exit 1
}

# a route that still has violations after 30 iterations is not converging
detailed_route -output_drc [stage_path route_drc.rpt] -droute_end_iter 30 -verbose 1

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
}
report_tns -max
report_tns -min

write_db [stage_path route.odb]
write_def [stage_path route.def]
