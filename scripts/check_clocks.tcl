set flow [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow common.tcl]

set misses 0

proc figure {name value ok {limit ""}} {
    set verdict [expr {$ok eq "info" ? "info" : ($ok ? "pass" : "FAIL")}]
    puts [format "%-34s %-44s %-6s %s" $name $value $verdict $limit]
    if {$verdict eq "FAIL"} {
        incr ::misses
    }
}

proc setting {name} {
    return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

proc finish {} {
    puts "check_clocks: $::corner corner, $::mode mode: $::misses miss(es)"
    exit [expr {$::misses > 0}]
}

# inputs
set corner [setting CHECK_CORNER]
set sdc [setting CHECK_SDC]
set mode [file rootname [file tail $sdc]]
set problems {}
foreach {name path} [list database [setting CHECK_DB] parasitics [setting CHECK_SPEF] constraints $sdc] {
    if {$path eq ""} {
        lappend problems "no $name given"
    } elseif {![file readable $path]} {
        lappend problems "$path missing"
    }
}
if {$corner ni {slow fast}} {
    lappend problems "corner '$corner' unknown"
}
# the skew limit is the one the tree builder was given
if {![regexp -- {-max_skew\s+([0-9.]+)} [setting PNR_CTS_OPTIONS] -> skew_limit]} {
    lappend problems "no -max_skew in PNR_CTS_OPTIONS"
}
puts "check_clocks: $corner corner, $mode mode"
if {[llength $problems]} {
    figure inputs [join $problems ", "] 0 "all read"
    finish
}

foreach lib $slow_libs {
    if {$corner eq "fast"} {
        set lib [string map {stdcell_slow_1p08V_125C stdcell_fast_1p32V_m40C slow_1p08V_125C fast_1p32V_m55C} $lib]
    }
    read_liberty $lib
}
read_db $::env(CHECK_DB)
if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
    lappend problems "parasitics: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    lappend problems "constraints: $message"
}
set_propagated_clock [all_clocks]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach clock {clk clk_reg} {
    if {$clock ni $clocks} {
        lappend problems "no clock $clock"
    }
}
figure inputs [expr {[llength $problems] ? [join $problems ", "] : "read"}] [expr {[llength $problems] == 0}] "all read"
if {[llength $problems]} {
    finish
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
foreach line [split $annotation \n] {
    if {[regexp {^ (\S+)$} $line -> pin]} {
        dict set unannotated $pin 1
    }
}

# clock slew limits of the constraints
# a set_max_transition -clock_path line holds the clock pins to the smaller of its value and Liberty's
set clock_slew_limits [dict create]
set channel [open $sdc]
foreach line [split [read $channel] \n] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} {
        continue
    }
    regexp {\s([0-9.]+)(\s|$)} $line -> value
    set targets {}
    foreach {- names} [regexp -inline -all {get_clocks\s+\{?([\w ]+)\}?\]} $line] {
        lappend targets {*}$names
    }
    foreach clock [expr {[llength $targets] ? $targets : $clocks}] {
        dict set clock_slew_limits $clock $value
    }
}
close $channel

# tree from the clock port
# Buffers, inverters and clock gates are the tree. Every other cell is a sink. The kit's
# Liberty allows a fanout of 8, which binds every net of the tree.
set fanout_limit 8

proc is_tree_cell {inst} {
    set cell [get_property $inst liberty_cell]
    return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter] \
        || [get_property $cell is_clock_gate])}]
}

proc trace_tree {clock} {
    set nets {}
    set sinks {}
    set port_sinks 0
    set tree_cells 0
    set frontier {}
    foreach source [get_property [get_clocks $clock] sources] {
        lappend frontier [get_nets -of_objects $source]
    }
    set root [lindex $frontier 0]
    set seen [dict create]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        set loads [get_pins -of_objects $net -filter "direction == input"]
        lappend nets [list $net [llength $loads]]
        foreach load $loads {
            set inst [get_property $load instance]
            if {[is_tree_cell $inst]} {
                incr tree_cells
                foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                    set next [get_nets -quiet -of_objects $output]
                    if {$next ne ""} {
                        lappend frontier $next
                    }
                }
            } else {
                lappend sinks $load
                if {$net eq $root} {
                    incr port_sinks
                }
            }
        }
    }
    return [list $nets $sinks $port_sinks $tree_cells]
}

proc on_sram {pin} {
    return [expr {[get_property [get_property $pin instance] ref_name] in $::sram_masters}]
}

proc latency {pin edge} {
    return [expr {([get_property $pin arrival_max_$edge] + [get_property $pin arrival_min_$edge]) / 2}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

foreach clock $clocks {
    lassign [trace_tree $clock] nets sinks port_sinks tree_cells
    puts ""

    # tree shape
    set crowded 0
    set widest ""
    set widest_fanout 0
    foreach entry $nets {
        lassign $entry net fanout
        if {$fanout > $fanout_limit} {
            incr crowded
        }
        if {$fanout > $widest_fanout} {
            set widest_fanout $fanout
            set widest [get_full_name $net]
        }
    }
    figure ${clock}_tree "[llength $nets] nets, $tree_cells cells, [llength $sinks] sinks" info
    figure ${clock}_sinks_on_port $port_sinks [expr {$port_sinks == 0}] "0"
    figure ${clock}_nets_over_fanout "$crowded (widest $widest_fanout on $widest)" [expr {$crowded == 0}] "fanout <= $fanout_limit"

    # insertion delay and skew
    # latency is taken midway between the early and late arrival, as the port budgets take it
    set latencies {}
    set latest ""
    set earliest ""
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            if {[on_sram $pin]} {
                continue
            }
            set value [latency $pin $edge]
            lappend latencies $value
            if {$latest eq "" || $value > [lindex $latest 0]} {
                set latest [list $value [get_full_name $pin]]
            }
            if {$earliest eq "" || $value < [lindex $earliest 0]} {
                set earliest [list $value [get_full_name $pin]]
            }
        }
    }
    if {![llength $latencies]} {
        figure ${clock}_registers 0 0 "> 0"
        continue
    }
    set register_mean [mean $latencies]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    figure ${clock}_registers [llength $latencies] info
    figure ${clock}_insertion_ns [format "%.3f to %.3f, mean %.3f" [lindex $earliest 0] [lindex $latest 0] $register_mean] info
    figure ${clock}_skew_ns [format %.3f $skew] [expr {$skew <= $skew_limit}] "<= $skew_limit"
    puts [format "  earliest %.3f ns at %s" {*}$earliest]
    puts [format "  latest   %.3f ns at %s" {*}$latest]

    # srams, clocked ahead of the registers on purpose
    set leads {}
    foreach pin $sinks {
        if {[on_sram $pin]} {
            set lead [expr {[latency $pin rise] - $register_mean}]
            lappend leads [list $lead [get_full_name $pin]]
        }
    }
    if {[llength $leads]} {
        set leads [lsort -real -index 0 $leads]
        set values [lmap entry $leads {lindex $entry 0}]
        figure ${clock}_sram_pins_vs_register_mean_ns [format "%d pins, %+.3f to %+.3f, mean %+.3f" [llength $leads] \
            [lindex $values 0] [lindex $values end] [mean $values]] info "leads in make sram_leads"
        puts [format "  earliest %+.3f ns at %s" {*}[lindex $leads 0]]
        puts [format "  latest   %+.3f ns at %s" {*}[lindex $leads end]]
    } else {
        figure ${clock}_sram_pins_vs_register_mean_ns none info
    }

    # slew at every pin of the tree
    set sdc_limit [expr {[dict exists $clock_slew_limits $clock] ? [dict get $clock_slew_limits $clock] : ""}]
    set over 0
    set worst ""
    set tightest ""
    set bare 0
    foreach entry $nets {
        lassign $entry net fanout
        with_output_to_variable report {report_check_types -max_slew -net $net -max_count [expr {$fanout + 2}] -digits 3}
        foreach {- pin limit slew} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \(} $report] {
            if {$sdc_limit ne ""} {
                set limit [expr {min($limit, $sdc_limit)}]
            }
            set slack [expr {$limit - $slew}]
            if {$slack < 0} {
                incr over
            }
            if {$worst eq "" || $slew > [lindex $worst 0]} {
                set worst [list $slew $pin $limit]
            }
            if {$tightest eq "" || $slack < [lindex $tightest 0]} {
                set tightest [list $slack $pin $limit $slew]
            }
        }
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            if {[dict exists $unannotated [get_full_name $driver]]} {
                incr bare
            }
        }
    }
    figure ${clock}_sdc_clock_slew_limit_ns [expr {$sdc_limit eq "" ? "none" : $sdc_limit}] info
    if {$worst eq ""} {
        figure ${clock}_slew_report "no pin read" 0 "every pin of the tree"
        continue
    }
    figure ${clock}_worst_slew_ns [format "%.3f at %s, limit %.3f" {*}$worst] [expr {[lindex $worst 0] <= [lindex $worst 2]}] "its limit"
    figure ${clock}_least_slew_margin_ns [format "%.3f at %s, limit %.3f" {*}[lrange $tightest 0 2]] \
        [expr {[lindex $tightest 0] >= 0}] ">= 0"
    figure ${clock}_pins_over_slew_limit $over [expr {$over == 0}] "0"
    figure ${clock}_nets_without_parasitics $bare [expr {$bare == 0}] "0"
}

puts ""
finish
