source [file join [file dirname [info script]] common.tcl]

read_corner_libs
read_db [stage_path groute.odb]
setup_timing
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
setup_routing
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_tree_layers

# gate on the global route
# The congestion report gives each crowded gcell edge against the adjusted capacity, and detailed
# routing cleared 735 such edges in run D6. Only an edge whose demand exceeds the real tracks of
# its layers stops the stage.
set tech [ord::get_db_tech]
set grid [[ord::get_db_block] getGCellGrid]
set gcell [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set short_edges 0
set report [stage_path groute_congestion.rpt]
if {[file exists $report]} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set pattern {violation type: (\w+) congestion\n[^\n]*\n\s*comment: capacity:\d+ usage:(\d+)[^\n]*\n\s*bbox = \(([\d.]+), ([\d.]+)\)}
    foreach {- direction usage x y} [regexp -all -inline $pattern $text] {
        set layers [expr {$direction eq "Horizontal" ? {Metal3 Metal5} : {Metal2 Metal4}}]
        set column [expr {round([dbu $x] / double($gcell))}]
        set row [expr {round([dbu $y] / double($gcell))}]
        set tracks 0
        foreach layer_name $layers {
            set tracks [expr {$tracks + [$grid getCapacity [$tech findLayer $layer_name] $column $row]}]
        }
        if {$usage > $tracks} {
            incr short_edges
        }
    }
}
estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -max]
puts [format "route: %d gcell edges short of real tracks, setup slack %.3f ns on the global routes" $short_edges $setup_slack]
# Setup on the global routes read 0.35 and 0.70 ns worse than after extraction in runs D6 and
# D7. A limit of -0.22 ns still leaves 0.13 ns (2% of the period) at the smaller of the two.
if {$short_edges > 0 || $setup_slack < -0.22} {
    puts "route: FAIL, the global route is not ready for detailed routing"
    exit 1
}

proc route_in_detail {} {
    set drc_report [stage_path route_drc.rpt]
    detailed_route -output_drc $drc_report -droute_end_iter 30 -verbose 1
    set channel [open $drc_report]
    set violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $violations
}

# the router's patches are lost in extraction, so the layout is written first
proc write_and_extract {} {
    write_db [stage_path route.odb]
    write_def [stage_path route.def]
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef [stage_path route.spef]
    read_spef [stage_path route.spef]
    foreach corner {slow fast} {
        report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
        report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
    }
    report_tns -max
    report_tns -min
}

# a route that still has violations after 30 iterations is not converging
set violations [route_in_detail]
puts "route: $violations violations after detailed routing"
write_and_extract
puts [format "route: setup slack %.3f ns, hold slack %.3f ns after extraction" [sta::worst_slack -max] [sta::worst_slack -min]]

if {$violations > 0} {
    puts "route: FAIL, the detailed route is not clean"
    exit 1
}

# post-route hold repair
# Placement and global-route estimates overstate the long nets from the aud_data ports to the
# audio FIFOs, so a few of their data inputs can still miss hold once extracted. Only the nets
# that the repair or the legalizer touched are routed again, and the new nets are timed on
# estimates until the layout is extracted once more. The repair runs below route_hold_margin
# (flow/settings.tcl), not below zero, because sign-off reads some hold paths worse than this
# extraction does. Registers that take data from an input port are repaired with a larger hold
# uncertainty on their clock pins (route_port_hold_uncertainty).
set data_ports [get_ports {rx_data* aud_data* aud_valid* reg_req reg_we reg_addr* reg_wdata* scan_in*}]
set port_registers [get_pins -of_objects [get_cells -of_objects [get_fanout -from $data_ports -endpoints_only]] \
    -filter "is_register_clock"]
set_clock_uncertainty -hold $route_port_hold_uncertainty $port_registers
puts "route: [llength $port_registers] clock pins of registers behind data ports"
if {[sta::worst_slack -min] < $route_hold_margin} {
    set block [ord::get_db_block]
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }

    # the router's own options (PNR_HOLD_REPAIR_OPTIONS) keep ends that meet the margin and the
    # placed cells as they are, which took the repair from 1,014 hold buffers to 13 on run D7
    set hold_options [expr {[info exists ::env(PNR_HOLD_REPAIR_OPTIONS)] ? $::env(PNR_HOLD_REPAIR_OPTIONS) : ""}]
    global_route -start_incremental
    repair_timing -hold -hold_margin $route_hold_margin {*}$hold_options
    detailed_placement
    check_placement

    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "route: [dict size $touched] nets routed again after hold repair"
    global_route -end_incremental

    set violations [route_in_detail]
    puts "route: $violations violations after hold repair"
    write_and_extract
    puts [format "route: setup slack %.3f ns, hold slack %.3f ns after hold repair" [sta::worst_slack -max] [sta::worst_slack -min]]

    if {$violations > 0} {
        puts "route: FAIL, the detailed route is not clean after hold repair"
        exit 1
    }
}

# antennas after routing
set antenna_nets [check_antennas -report_file [stage_path route_antenna.rpt]]
puts "route: $antenna_nets nets break the antenna rules"

# any negative slack left stops the flow here
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {$antenna_nets > 0} {
    puts "route: FAIL, antenna violations remain"
    exit 1
}
if {$setup_slack < 0 || $hold_slack < 0} {
    puts [format "route: FAIL, negative slack after extraction (setup %.3f ns, hold %.3f ns)" $setup_slack $hold_slack]
    exit 1
}
