# Slack of the paths that the eco rewired, at one corner and in one mode.
# Environment: ECO_DB, ECO_SPEF, REWIRED (rewired.tsv of flow/eco.tcl), CORNER (slow, typ or
# fast), MODE and SDC, THREADS, PLATFORM_DIR and OUT (a table).
source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set names [dict create \
    slow {stdcell_slow_1p08V_125C slow_1p08V_125C} \
    typ {stdcell_typ_1p20V_25C typ_1p20V_25C} \
    fast {stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $names $corner]} {
    puts "eco_paths: FAIL, unknown corner $corner"
    exit 1
}
lassign [dict get $names $corner] cells srams

# one corner a session, since the port delays follow the mean clock arrival of the loaded views
foreach lib $::slow_libs {
    read_liberty [string map [list stdcell_slow_1p08V_125C $cells slow_1p08V_125C $srams] $lib]
}
read_db $::env(ECO_DB)
setup_timing
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(ECO_SPEF)

proc slack_of {pin side} {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) >= 1e6} {
        return none
    }
    return [format %.3f $slack]
}

# every pin of the rewired paths: the spare's input and output, the flip-flop's data input and
# both its outputs
set rows {}
set channel [open $::env(REWIRED)]
while {[gets $channel line] >= 0} {
    if {[string match #* $line] || $line eq ""} {
        continue
    }
    lassign [split $line \t] register flop spare
    set pins [list \
        spare_in [get_pins -of_objects [get_cells $spare] -filter "direction == input && lib_pin_name == A"] \
        spare_out [get_pins -of_objects [get_cells $spare] -filter "lib_pin_name == Y"] \
        D [get_pins -of_objects [get_cells $flop] -filter "lib_pin_name == D"] \
        Q [get_pins -of_objects [get_cells $flop] -filter "lib_pin_name == Q"] \
        Q_N [get_pins -of_objects [get_cells $flop] -filter "lib_pin_name == Q_N"]]
    foreach {role pin} $pins {
        if {[llength $pin] != 1} {
            puts "eco_paths: FAIL, $register has no single $role pin"
            exit 1
        }
        lappend rows [list $register $role [get_full_name $pin] [slack_of $pin max] [slack_of $pin min]]
    }
}
close $channel
if {[llength $rows] == 0} {
    puts "eco_paths: FAIL, no rewired register in $::env(REWIRED)"
    exit 1
}

# the worst setup and hold path through each spare
foreach row $rows {
    lassign $row register role pin
    if {$role eq "spare_out"} {
        report_checks -path_delay max -through [get_pins $pin] -format full_clock_expanded -digits 3
        report_checks -path_delay min -through [get_pins $pin] -format full_clock_expanded -digits 3
    }
}

set negative 0
set output [open $::env(OUT) w]
puts $output "# mode\tcorner\tregister\tpin\tname\tsetup slack (ns)\thold slack (ns)"
foreach row $rows {
    lassign $row register role pin setup hold
    puts $output [join [list $mode $corner $register $role $pin $setup $hold] \t]
    puts [format "eco_paths: %-5s %-4s %-50s %-9s setup %7s  hold %7s" $mode $corner $register $role $setup $hold]
    foreach slack [list $setup $hold] {
        if {$slack ne "none" && $slack < 0} {
            incr negative
        }
    }
}
close $output

if {$negative > 0} {
    puts "eco_paths: FAIL, $negative negative slacks"
    exit 1
}
puts "eco_paths: $mode $corner, [llength $rows] pins, no negative slack"
