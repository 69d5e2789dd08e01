set flow [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow common.tcl]

read_slow_libs
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# physical-only cells
# fill, decap and antenna cells carry no logic, so they are left out by their LEF class
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
set dropped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
        incr dropped
    }
}
puts "netlist: $dropped physical-only instances left out"
write_verilog -remove_cells $physical $::env(NETLIST)

# copy without the given output ports
# the nets of removed ports stay as internal nets, so their drivers remain in the copy
if {[info exists ::env(NETLIST_CUT)]} {
    set removed 0
    foreach port $::env(NETLIST_CUT_PORTS) {
        foreach bterm [$block getBTerms] {
            regsub {\[\d+\]$} [$bterm getName] {} base
            if {$base eq $port} {
                odb::dbBTerm_destroy $bterm
                incr removed
            }
        }
    }
    puts "netlist: $removed port bits removed from the copy"
    write_verilog -remove_cells $physical $::env(NETLIST_CUT)
}
