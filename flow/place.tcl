source [file join [file dirname [info script]] common.tcl]

read_slow_libs
read_db [stage_path decap_pattern.odb]
setup_timing
setup_routing

set_dont_use $repair_dont_use

# target density a few points over the rows' average, so that no zone is packed while another stays empty
set cell_area [cell_area]
set free_area [free_row_area]
set density [expr {min(0.9, $cell_area / $free_area + 0.06)}]
puts [format "place: %.0f um2 of cells over %.0f um2 of free rows (%.1f%%), target density %.2f" \
    $cell_area $free_area [expr {100.0 * $cell_area / $free_area}] $density]

# port buffers
# every port meets a buffer of its own, so the board load and drive stay off the logic. They go in
# ahead of global placement so that the placer puts them beside their pins.
buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven -density $density

estimate_parasitics -placement
set_max_transition $repair_max_slew [current_design]
repair_design
global_connect
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db [stage_path place.odb]
write_def [stage_path place.def]
