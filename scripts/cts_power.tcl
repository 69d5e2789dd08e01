source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

set out $::env(POWER_OUT)

# netlist of the stage
# fill, decap and antenna cells carry no logic, so they are left out by their LEF class
if {$::env(POWER_STEP) eq "netlist"} {
    read_db $::env(POWER_DB)
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical [file join $out netlist.v]
    exit
}

# typical corner
foreach lib $::slow_libs {
    read_liberty [string map {stdcell_slow_1p08V_125C stdcell_typ_1p20V_25C slow_1p08V_125C typ_1p20V_25C} $lib]
}
read_db $::env(POWER_DB)

# clocks as built
set ::clock_tree_built 1
setup_timing
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# activity of the window
read_vcd -scope $::env(POWER_SCOPE) -begin_time $::env(POWER_BEGIN) -end_time $::env(POWER_END) $::env(POWER_VCD)
report_activity_annotation > [file join $out annotation.rpt]

# power
report_power -digits 4 > [file join $out power.rpt]
report_power -digits 6 -format json > [file join $out power.json]
set cells [get_cells *]
report_power -instances $cells -digits 6 -format json > [file join $out instances.json]
set channel [open [file join $out cells.tsv] w]
foreach cell $cells {
    puts $channel "[get_full_name $cell]\t[get_property $cell ref_name]"
}
close $channel

# activity of the register pins and clock ports, for scripts/power_breakdown.py
set channel [open [file join $out activity.tsv] w]
foreach port [get_ports *] {
    puts $channel "[get_full_name $port]\t[lindex [get_property $port activity] 0]"
}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "name == CLK || name == D || name == Q"] {
    puts $channel "[string map {/ .} [get_full_name $pin]]\t[lindex [get_property $pin activity] 0]"
}
close $channel
