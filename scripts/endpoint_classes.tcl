# Failing endpoints of a routed database by class, for one SDC.
# Environment: DB (routed .odb), SPEF, SDC, CORNER (slow or fast), THREADS, PLATFORM_DIR, OUT
# (a text report), and MARGIN (ns, default 1.0). One corner is loaded per run, because the port delays follow the mean clock
# arrival of the loaded libraries. Every endpoint with negative slack is put in one class by its
# start and end: at the slow corner the setup, recovery, output and crossing checks, at the
# fast corner the hold and removal checks.
#   reset      recovery or removal at a register's reset pin
#   sram_read  a path from an SRAM's output pins, per macro role (DL_A, DL_B, LOG, AF n, ...)
#   bist_drive a path to an SRAM's BIST pins
#   macro_in   a path to an SRAM's other input pins
#   bist_compare a path to the fail register of an SRAM wrapper
#   bist_controller other paths that start or end in the BIST controller
#   audio      a path from or to an aud_* port
#   rx_tx      a path from an rx_data port or to a tx_data port
#   status     a path from or to a scan or BIST status port
#   crossing   a path between clk and clk_reg, or from an asynchronous input
#   logic      all else, per unit (editor, capture, ...)
# The report lists each class with its count of failing endpoints, its worst slack and its count
# of endpoints within MARGIN of failing, then the worst paths of each. The classes named above
# are listed even where nothing of theirs comes within MARGIN.
source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(CORNER)
foreach lib $::slow_libs {
    if {$corner eq "fast"} {
        set lib [string map {stdcell_slow_1p08V_125C stdcell_fast_1p32V_m40C slow_1p08V_125C fast_1p32V_m55C} $lib]
    }
    read_liberty $lib
}
read_db $::env(DB)
setup_timing
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
# the port delays are set from the mean clock arrival, which needs the propagated clock
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set block [ord::get_db_block]
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 1.0}]
array set macro_roles {}
dict for {role inst} [find_macros] {
    set macro_roles([string map {\\ {}} [$inst getName]]) $role
}

proc pin_instance {pin_name} {
    # an instance pin is INSTANCE/PIN; a port has no slash
    set slash [string last / $pin_name]
    if {$slash < 0} {
        return ""
    }
    return [string range $pin_name 0 [expr {$slash - 1}]]
}

proc pin_port {pin_name} {
    set slash [string last / $pin_name]
    return [string range $pin_name [expr {$slash + 1}] end]
}

proc unit_of {inst_name} {
    if {[regexp {^g_out\[(\d+)\]\.(u_\w+)} $inst_name -> index unit]} {
        return "g_out\[$index\].$unit"
    }
    if {[regexp {^(u_\w+)} $inst_name -> unit]} {
        return $unit
    }
    return "(unnamed)"
}

proc classify {start end role} {
    global macro_roles
    set start_inst [pin_instance $start]
    set end_inst [pin_instance $end]
    if {[string match "recovery*" $role] || [string match "removal*" $role]} {
        return "reset"
    }
    if {[info exists macro_roles($start_inst)]} {
        return "sram_read $macro_roles($start_inst)"
    }
    if {[info exists macro_roles($end_inst)]} {
        if {[string match *BIST* [pin_port $end]]} {
            return "bist_drive"
        }
        return "macro_in $macro_roles($end_inst)"
    }
    if {[regexp {\.u_ram(_lo|_hi)?\.fail_q} $end_inst]} {
        return "bist_compare"
    }
    foreach name [list $start $end] {
        if {[string match u_mbist.* $name]} {
            return "bist_controller"
        }
    }
    foreach name [list $start $end] {
        if {[string match aud_* $name]} {
            return "audio"
        }
    }
    if {[string match rx_data* $start] || [string match tx_data* $end]} {
        return "rx_tx"
    }
    foreach name [list $start $end] {
        if {[regexp {^(scan_in|scan_out|mbist_done|mbist_fail)} $name]} {
            return "status"
        }
    }
    if {[regexp {^(rst_n|rst_reg_n|mbist_start|reg_)} $start] || [string match reg_* $end]} {
        return "crossing"
    }
    return "logic [unit_of $end_inst]"
}

proc collect {path_delay} {
    set rows {}
    set ends [find_timing_paths -path_delay $path_delay -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $::margin -sort_by_slack]
    foreach pe $ends {
        set start [get_full_name [get_property $pe startpoint]]
        set end [get_full_name [get_property $pe endpoint]]
        set slack [get_property $pe slack]
        set role [$pe check_role]
        set start_clock [get_property $pe startpoint_clock]
        set end_clock [get_property $pe endpoint_clock]
        set class [classify $start $end $role]
        if {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
            set class "crossing"
        }
        lappend rows [list $class $slack $role $start $end]
    }
    return $rows
}

set out [open $::env(OUT) w]
puts $out "# generated by scripts/endpoint_classes.tcl"
puts $out "# database $::env(DB)"
puts $out "# SDC $::env(SDC)"
puts $out "# corner $corner"
if {$corner eq "slow"} {
    set checks {max "setup, recovery and output checks at the slow corner"}
} elseif {$corner eq "fast"} {
    set checks {min "hold and removal checks at the fast corner"}
} else {
    error "CORNER must be slow or fast, not $corner"
}
foreach {path_delay title} $checks {
    set rows [collect $path_delay]
    set failing 0
    foreach row $rows {
        if {[lindex $row 1] < 0} {
            incr failing
        }
    }
    puts $out ""
    puts $out "## $title: $failing failing endpoints, [llength $rows] within $margin ns"
    array unset count
    array unset near
    array unset worst
    array unset paths
    set macro_names {}
    foreach role [lsort [array names ::macro_roles]] {
        lappend macro_names $::macro_roles($role)
    }
    foreach class [list reset bist_drive bist_compare bist_controller audio rx_tx status crossing {*}[lmap role [lsort $macro_names] {string cat "sram_read " $role}]] {
        set count($class) 0
        set near($class) 0
        set worst($class) ""
        set paths($class) {}
    }
    foreach row $rows {
        lassign $row class slack
        if {![info exists count($class)]} {
            set count($class) 0
            set near($class) 0
            set worst($class) ""
            set paths($class) {}
        }
        if {$slack < 0} {
            incr count($class)
        }
        incr near($class)
        if {$worst($class) eq "" || $slack < $worst($class)} {
            set worst($class) $slack
        }
        if {[llength $paths($class)] < 3} {
            lappend paths($class) $row
        }
    }
    puts $out [format "%-40s %8s %10s %8s" class failing "worst ns" "within"]
    foreach class [lsort [array names count]] {
        if {$worst($class) eq ""} {
            puts $out [format "%-40s %8d %10s %8d" $class 0 "> $margin" 0]
        } else {
            puts $out [format "%-40s %8d %10.3f %8d" $class $count($class) $worst($class) $near($class)]
        }
    }
    foreach class [lsort [array names count]] {
        puts $out ""
        puts $out "### $class"
        foreach row $paths($class) {
            lassign $row class slack role start end
            puts $out [format "%8.3f  %-16s %s -> %s" $slack $role $start $end]
        }
    }
}
close $out
puts "endpoint_classes: wrote $::env(OUT)"
