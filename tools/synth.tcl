lassign $argv source_list num_outputs out_dir threads kept_modules

set_thread_count $threads

# slow corner views
set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $stdcell/lef/sg13g2_tech.lef
read_lef $stdcell/lef/sg13g2_stdcell.lef

# cells left to layout
# flip-flops are kept to sg13g2_dfrbp_1, the one whose scan twin the layout
# swaps in. latches, three-state drivers, delay cells and the gate without a
# test enable have no place in the logic, and dfrbp_2 is barred as in the platform
set_dont_use {
    sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp
}

# registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# margin for layout
# paths between registers are built 5% shorter than the constraints ask, on
# top of their own derate. this left the area unchanged and gives placement
# and repair about 0.3 ns
set_layout_estimate -figures {derate 0.05}

# inferred clock gates
set_clock_gating -cells sg13g2_slgcp_1 -auto

# units kept apart for counts only
if {$kept_modules ne ""} {
    set_keep_hierarchy {*}$kept_modules
}

# design
set sources {}
foreach line [split [read [open $source_list]] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line] && ![string match //* $line]} {
        lappend sources $line
    }
}
read_rtl -top vychegda_rpt -parameter NUM_OUTPUTS=$num_outputs {*}$sources
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $out_dir/stages

# netlist and equivalence hints
write_netlist -flat $out_dir/vychegda_rpt.v
write_hints $out_dir/hints
write_register_record -flat $out_dir/registers.tsv

# timing estimate
report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt

# cell counts by kind and unit
set kinds {
    macro RM_*
    flip-flop sg13g2_*df*
    clock-gate sg13g2_*lgcp*
    buffer sg13g2_buf_*
    inverter sg13g2_inv_*
    tie sg13g2_tie*
    logic *
}
set count [dict create]
set area [dict create]
set units {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    foreach {kind pattern} $kinds {
        if {[string match $pattern $master]} break
    }
    set unit [lindex [split [get_full_name $cell] /] 0]
    if {$unit eq [get_full_name $cell]} {
        set unit top
    }
    if {$unit ni $units} {
        lappend units $unit
    }
    foreach key [list [list all all] [list kind $kind] [list master $master] [list unit $unit] [list unit_kind $unit $kind]] {
        dict incr count $key
        dict set area $key [expr {[dict exists $area $key] ? [dict get $area $key] + $cell_area : $cell_area}]
    }
}

set report [open $out_dir/cells.rpt w]
puts $report [format "%-36s %8s %14s" kind cells "area (um2)"]
foreach {kind pattern} $kinds {
    if {[dict exists $count [list kind $kind]]} {
        puts $report [format "%-36s %8d %14.1f" $kind [dict get $count [list kind $kind]] [dict get $area [list kind $kind]]]
    }
}
set macro_count 0
set macro_area 0.0
if {[dict exists $count {kind macro}]} {
    set macro_count [dict get $count {kind macro}]
    set macro_area [dict get $area {kind macro}]
}
puts $report [format "%-36s %8d %14.1f" "standard cells" [expr {[dict get $count {all all}] - $macro_count}] [expr {[dict get $area {all all}] - $macro_area}]]
puts $report [format "%-36s %8d %14.1f" total [dict get $count {all all}] [dict get $area {all all}]]
puts $report ""
puts $report [format "%-36s %8s %14s" cell cells "area (um2)"]
foreach key [lsort [dict keys $count {master *}]] {
    puts $report [format "%-36s %8d %14.1f" [lindex $key 1] [dict get $count $key] [dict get $area $key]]
}
if {[llength $units] > 1} {
    puts $report ""
    puts $report [format "%-36s %8s %8s %8s %14s" unit cells flops buffers "area (um2)"]
    foreach unit [lsort $units] {
        set flops 0
        set buffers 0
        if {[dict exists $count [list unit_kind $unit flip-flop]]} {
            set flops [dict get $count [list unit_kind $unit flip-flop]]
        }
        if {[dict exists $count [list unit_kind $unit buffer]]} {
            set buffers [dict get $count [list unit_kind $unit buffer]]
        }
        puts $report [format "%-36s %8d %8d %8d %14.1f" $unit [dict get $count [list unit $unit]] $flops $buffers [dict get $area [list unit $unit]]]
    }
}
close $report
