source [file join [file dirname [info script]] common.tcl]

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {stdcell_slow_1p08V_125C stdcell_fast_1p32V_m40C slow_1p08V_125C fast_1p32V_m55C} $lib]
}
read_db [stage_path route.odb]
setup_timing
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)

set block [ord::get_db_block]

# filler cells
# Only the plain fill cells are used, because the kit's decap cells break M1.b once placed after
# routing. Decap cells placed before detailed routing stay where they are.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

set fillers 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        incr fillers
    }
}
puts "finish: $fillers filler cells"

# metal fill over the whole die, so the margins outside the power ring count too
set die [$block getDieArea]
density_fill -rules $platform/fill.json \
    -area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]

set fill_counts [dict create]
foreach fill [$block getFills] {
    dict incr fill_counts [[$fill getTechLayer] getName]
}
dict for {layer count} $fill_counts {
    puts "finish: $count fill shapes on $layer"
}

write_db [stage_path finish.odb]
write_def [stage_path finish.def]

# timing with the fill
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [stage_path finish.spef]
read_spef [stage_path finish.spef]
report_checks -path_delay max -scenes slow -group_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 1 -format end
report_tns -max
report_tns -min

set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
puts [format "finish: setup slack %.3f ns at slow, hold slack %.3f ns at fast with the fill" $setup_slack $hold_slack]
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
    puts [format "finish: FAIL, negative slack with the fill (setup %.3f ns, hold %.3f ns)" [sta::worst_slack -max] [sta::worst_slack -min]]
    exit 1
}
