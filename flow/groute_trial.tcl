source [file join [file dirname [info script]] common.tcl]

read_db [stage_path pdn.odb]
set_thread_count $::env(THREADS)
setup_routing

# placed for wire length alone, because the route has to prove the macro channels and halos
set density [expr {min(0.9, [cell_area] / [free_row_area] + 0.06)}]
global_placement -routability_driven -density $density

set report [stage_path groute_trial_congestion.rpt]
file delete -force $report
global_route -congestion_report_file $report -allow_congestion -verbose

# the router may accept a route over the adjusted capacity, so its own report decides
set overflow_cells [congested_gcells $report]
puts "groute_trial: $overflow_cells congested gcells"

write_db [stage_path groute_trial.odb]
if {$overflow_cells > 0} {
    puts "groute_trial: FAIL, the macro arrangement does not route without overflow"
    exit 1
}
