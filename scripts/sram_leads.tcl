# Clock lead and read slack of every SRAM at the slow corner, from a routed database.
# Environment: CHECK_DB, CHECK_SPEF, CHECK_SDC, PLATFORM_DIR; CHECK_FLOOR_RAISE (ns, default 0)
# raises both floors, which the bad-input run uses.
# The lead of a macro is the earliest arrival at its capture registers less the latest at the
# clock pin of its read port, with derates, plus the pessimism of their common clock path,
# which timing gives back. Fails where a lead is under its floor, where a capture register is
# not clocked from the macro's tap, or where a read or a macro input misses setup.
set flow [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow common.tcl]

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source [file join $platform setRC.tcl]
read_spef $::env(CHECK_SPEF)

set raise [expr {[info exists ::env(CHECK_FLOOR_RAISE)] ? $::env(CHECK_FLOOR_RAISE) : 0.0}]
set misses 0

# the pins of the clock path from the port to a clock pin, nearest first
proc clock_path {pin} {
    set pins [list $pin]
    while 1 {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            break
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            break
        }
        lappend pins $driver
        # a clock gate is passed on its clock input
        set pin [get_pins -of_objects [get_property $driver instance] -filter "direction == input"]
        if {[llength $pin] > 1} {
            set pin [get_pins -quiet -of_objects [get_property $driver instance] -filter "direction == input && name == CLK"]
        }
        if {[llength $pin] != 1} {
            break
        }
        lappend pins $pin
    }
    return [lmap pin $pins {get_full_name $pin}]
}

proc worst_slack {paths} {
    if {![llength $paths]} {
        return ""
    }
    return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

puts [format "%-6s %-9s %6s %6s %7s %9s %9s  %s" macro port floor lead common "read ns" "input ns" verdict]
dict for {role macro} [find_macros] {
    set wrapper [regsub {\.u_macro$} [string map {\\ {}} [$macro getName]] {}]
    set floor [expr {([string match DL_* $role] ? $macro_lead_floor_delay_line : $macro_lead_floor) + $raise}]
    foreach port {A B} {
        set outputs [get_pins -quiet "$wrapper.u_macro/${port}_DOUT*"]
        set registers [get_cells -quiet "$wrapper.[string tolower $port]_dout_q*"]
        if {![llength $registers]} {
            set registers [get_cells -quiet "$wrapper.dout_q*"]
        }
        if {![llength $outputs] || ![llength $registers]} {
            continue
        }
        set clock_pin [get_pins "$wrapper.u_macro/${port}_CLK"]
        set macro_path [clock_path $clock_pin]
        set macro_late [get_property $clock_pin arrival_max_rise]
        set capture_early ""
        set common ""
        set strays 0
        foreach register $registers {
            set pin [get_pins -of_objects $register -filter "name == CLK"]
            set early [get_property $pin arrival_min_rise]
            if {$capture_early eq "" || $early < $capture_early} {
                set capture_early $early
            }
            # the common pin is the first pin of the macro's clock path that the register's path
            # also passes, and it must be the macro's own tap
            set register_path [clock_path $pin]
            set shared ""
            foreach step $macro_path {
                if {$step in $register_path} {
                    set shared $step
                    break
                }
            }
            if {![string match clk_tap_* $shared]} {
                incr strays
            }
            if {$common eq ""} {
                set common $shared
            }
        }
        set common_pin [get_pins $common]
        set pessimism [expr {[get_property $common_pin arrival_max_rise] - [get_property $common_pin arrival_min_rise]}]
        set lead [expr {$capture_early - $macro_late + $pessimism}]
        set read [worst_slack [find_timing_paths -path_delay max -through $outputs -group_path_count 1]]
        set inputs [get_pins -quiet "$wrapper.u_macro/${port}_*" -filter "direction == input"]
        set input [worst_slack [find_timing_paths -path_delay max -to $inputs -group_path_count 1]]
        set faults {}
        if {$lead < $floor} {
            lappend faults "lead under floor"
        }
        if {$strays} {
            lappend faults "$strays capture registers off the tap"
        }
        if {$read ne "" && $read < 0} {
            lappend faults "read misses setup"
        }
        if {$input ne "" && $input < 0} {
            lappend faults "input misses setup"
        }
        set verdict [expr {[llength $faults] ? "FAIL, [join $faults {, }]" : "pass"}]
        if {[llength $faults]} {
            incr misses
        }
        puts [format "%-6s %-9s %6.2f %6.3f %7.3f %9s %9s  %s" [string map {{ } _} $role] "${port} [llength $registers]" \
            $floor $lead $pessimism [expr {$read eq "" ? "none" : [format %.3f $read]}] \
            [expr {$input eq "" ? "none" : [format %.3f $input]}] $verdict]
    }
}
if {$misses} {
    puts "sram_leads: FAIL, $misses macro ports miss"
    exit 1
}
puts "sram_leads: every macro port meets its floor, its read and its inputs"
