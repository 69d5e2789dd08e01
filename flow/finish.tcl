source [file join [file dirname [info script]] common.tcl]

read_corner_libs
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

# top metal fill
# density_fill fills the whole die, so the margins outside the power ring count too. Its
# Metal1 to Metal5 shapes keep 1 um from the LEF views and miss the kit's density, so they
# are replaced below.
set die [$block getDieArea]
density_fill -rules $platform/fill.json \
    -area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]

set lower_metals {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach fill [$block getFills] {
    if {[lsearch -exact $lower_metals [[$fill getTechLayer] getName]] >= 0} {
        odb::dbFill_destroy $fill
    }
}

# lower metal fill
# The fill is drawn between the real shapes of every cell and SRAM, which only the merged
# layout holds, so a DEF of this database is merged with the kit's layouts first.
write_def [stage_path finish_cells.def]
set fill_args [list --def [stage_path finish_cells.def] --platform $platform --out [stage_path metal_fill.txt]]
foreach lef [list $tech_lef $cell_lef {*}$sram_lefs] {
    lappend fill_args --lef $lef
}
lappend fill_args --gds $pdk/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
foreach master $sram_masters {
    lappend fill_args --gds $pdk/libs.ref/sg13g2_sram/gds/$master.gds
}
exec $::env(LAYOUT_PYTHON) [file join [file dirname [info script]] .. scripts metal_fill.py] {*}$fill_args >@ stdout 2>@ stderr

set tech [ord::get_db_tech]
set fill_file [open [stage_path metal_fill.txt]]
while {[gets $fill_file line] >= 0} {
    lassign $line layer_name x1 y1 x2 y2
    if {![info exists layers($layer_name)]} {
        set layers($layer_name) [$tech findLayer $layer_name]
    }
    odb::dbFill_create $block 0 0 $layers($layer_name) $x1 $y1 $x2 $y2
}
close $fill_file
file delete [stage_path finish_cells.def]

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
