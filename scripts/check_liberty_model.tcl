set flow [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow common.tcl]

# A port slack of the model may differ from the routed block's by this much, in either
# direction (doc/integration.rst, Timing views). The model sees a port's wire as a capacitance
# on its pin, so the driving cell works into a lumped load where the block has the wire's
# resistance, most on the long wires of the north and south ports.
set tolerance 0.050

set misses 0

proc figure {name value ok {limit ""}} {
    set verdict [expr {$ok eq "info" ? "info" : ($ok ? "pass" : "FAIL")}]
    puts [format "%-30s %-48s %-6s %s" $name $value $verdict $limit]
    if {$verdict eq "FAIL"} {
        incr ::misses
    }
}

proc setting {name} {
    return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

proc finish {} {
    puts "check_liberty_model: $::step step, $::mode mode, $::corner corner: $::misses miss(es)"
    exit [expr {$::misses > 0}]
}

proc corner_libs {corner} {
    set names [dict create \
        slow {stdcell_slow_1p08V_125C slow_1p08V_125C} \
        typ {stdcell_typ_1p20V_25C typ_1p20V_25C} \
        fast {stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
    lassign [dict get $names $corner] cells srams
    return [lmap lib $::slow_libs {string map [list stdcell_slow_1p08V_125C $cells slow_1p08V_125C $srams] $lib}]
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# a one-axis table of the model at a slew, interpolated between its two nearest points
proc table_at {text template values slew} {
    set pattern [string map [list @ $template] {lu_table_template\(@\) \{[^\}]*index_1\("([^"]*)"\)}]
    if {![regexp $pattern $text -> index]} {
        return ""
    }
    set index [split $index ,]
    set values [split $values ,]
    set last [expr {[llength $index] - 1}]
    for {set point 0} {$point < $last - 1 && [lindex $index $point+1] < $slew} {incr point} {}
    lassign [lrange $index $point $point+1] x0 x1
    lassign [lrange $values $point $point+1] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# earliest and latest clock tree path of a clock pin of the model, rising, at a slew
proc clock_tree_paths {text pin slew} {
    set start [string first "pin(\"$pin\")" $text]
    set end [string first "    pin(" $text [expr {$start + 1}]]
    set group [string range $text $start $end]
    set found {}
    foreach side {min max} {
        set pattern [string map [list @ $side] {timing_type : @_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"}]
        if {![regexp $pattern $group -> template values]} {
            return ""
        }
        lappend found [table_at $text $template $values $slew]
    }
    return $found
}

proc port_slacks {ports} {
    set table [dict create]
    foreach port $ports {
        foreach side {max min} {
            set slack [get_property $port slack_$side]
            dict set table [get_full_name $port] $side \
                [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : "none"}]
        }
    }
    return $table
}

# inputs
set step [setting CHECK_STEP]
set corner [setting CHECK_CORNER]
set mode [setting CHECK_MODE]
set work [setting CHECK_DIR]
puts "check_liberty_model: $step step, $mode mode, $corner corner"
set problems {}
if {$step ni {block model}} {
    lappend problems "step '$step' unknown"
}
if {$corner ni {slow typ fast}} {
    lappend problems "corner '$corner' unknown"
}
set names [expr {$step eq "block" ? {CHECK_DB CHECK_SPEF CHECK_SDC} : {CHECK_MODEL}}]
foreach name $names {
    if {[setting $name] eq ""} {
        lappend problems "no $name given"
    } elseif {![file readable [setting $name]]} {
        lappend problems "[setting $name] missing"
    }
}
if {$work eq ""} {
    lappend problems "no CHECK_DIR given"
}
if {[llength $problems]} {
    figure inputs [join $problems ", "] 0 "all read"
    finish
}
file mkdir $work
foreach lib [corner_libs $corner] {
    read_liberty $lib
}

if {$step eq "block"} {
    # routed block, flat
    read_db $::env(CHECK_DB)
    set constraints [read_text $::env(CHECK_SDC)]
    if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
        figure constraints $message 0 "read alone"
        finish
    }
    if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
        figure parasitics $message 0 read
        finish
    }

    # port budgets against the clock edge
    # A budget that counts from a register's clock pin is moved by that pin's clock arrival,
    # late for input maximum and output minimum, early for the other two, as the timer takes it.
    set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]$}
    set budgets {}
    set budgeted [dict create]
    set arrivals [dict create]
    set unread 0
    foreach line [split $constraints \n] {
        if {![regexp {^set_(input|output)_delay } $line]} {
            continue
        }
        if {![regexp $pattern $line -> direction value clock side reference port]} {
            incr unread
            continue
        }
        if {$reference ne "" && ![dict exists $arrivals $reference]} {
            with_output_to_variable text [list report_arrival -digits 6 [get_pins $reference]]
            if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                figure reference_pin "no rising $clock arrival at $reference" 0 measured
                finish
            }
            dict set arrivals $reference [list $early $late]
            figure "reference_pin $clock" [format "%.4f early %.4f late ns" $early $late] info $reference
        }
        set shift 0.0
        if {$reference ne ""} {
            lassign [dict get $arrivals $reference] early late
            set shift [expr {($direction eq "input") == ($side eq "max") ? $late : $early}]
            if {$direction eq "output"} {
                set shift [expr {-$shift}]
            }
        }
        lappend budgets [format "set_%s_delay %.6f -clock %s -%s -add_delay \[get_ports {%s}\]" \
            $direction [expr {$value + $shift}] $clock $side $port]
        dict set budgeted $port 1
    }
    figure budgets "[llength $budgets] read, $unread not understood" [expr {$unread == 0 && [llength $budgets] > 0}] "all read"

    # constraints of the model: the same clocks, derates, drive, load and exceptions, plain budgets
    set kept [lsearch -all -inline -not -regexp [split $constraints \n] {^set_(input|output)_delay }]
    write_text [file join $work model.sdc] [join [concat $kept $budgets] \n]\n

    # top around the model
    set block [ord::get_db_block]
    set widths [dict create]
    set directions [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set bit -1
        regexp {^(.*)\[(\d+)\]$} $name -> name bit
        dict set directions $name [string tolower [$bterm getIoType]]
        dict set widths $name [expr {max($bit, [expr {[dict exists $widths $name] ? [dict get $widths $name] : -1}])}]
    }
    set declarations {}
    set connections {}
    dict for {name last} $widths {
        set range [expr {$last >= 0 ? "\[$last:0\] " : ""}]
        lappend declarations "  [dict get $directions $name] $range$name;"
        lappend connections "    .$name\($name\)"
    }
    write_text [file join $work model_top.v] [join [list \
        "module vychegda_rpt_top ([join [dict keys $widths] {, }]);" \
        {*}$declarations \
        "  vychegda_rpt u_block (" \
        [join $connections ",\n"] \
        "  );" \
        endmodule] \n]\n

    # The model holds no credit for clock paths that launch and capture share inside the
    # block, so the block is compared without it. What the credit is worth is printed.
    set ports [lmap port [get_ports *] {expr {[dict exists $budgeted [get_full_name $port]] ? $port : [continue]}}]
    set credited [port_slacks $ports]
    sta::set_crpr_enabled 0
    set slacks [port_slacks $ports]
    write_text [file join $work block_slacks.txt] $slacks\n
    set credit [dict create max 0.0 min 0.0]
    dict for {port sides} $slacks {
        foreach side {max min} {
            set with [dict get $credited $port $side]
            set without [dict get $sides $side]
            if {$with ne "none" && $without ne "none"} {
                dict set credit $side [expr {max([dict get $credit $side], $with - $without)}]
            }
        }
    }
    figure reconvergence_credit [format "setup %.4f, hold %.4f ns at most" [dict get $credit max] [dict get $credit min]] info "left out of the model"
    set timed [llength [lsearch -all -not [lmap {port sides} $slacks {dict get $sides max}] none]]
    figure block_ports "[dict size $slacks] with budgets, $timed with setup paths" [expr {$timed > 0}] "some timed"
    finish
}

# model in the budgets of the block
set model $::env(CHECK_MODEL)
if {[catch {read_liberty $model} message]} {
    figure model $message 0 read
    finish
}
foreach file {model_top.v model.sdc block_slacks.txt} {
    if {![file readable [file join $work $file]]} {
        figure block_step "[file join $work $file] missing" 0 "written by the block step"
        finish
    }
}
read_verilog [file join $work model_top.v]
link_design vychegda_rpt_top
if {[catch {read_sdc [file join $work model.sdc]} message]} {
    figure constraints $message 0 read
    finish
}

# clock latency inside the model, at the clock slew that the constraints give its pins
set library [read_text $model]
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set slew [get_property [get_pins u_block/$name] slew_max_rise]
    set paths [clock_tree_paths $library $name $slew]
    figure "clock_tree_path $name" [expr {[llength $paths] == 2 ? [format "%.4f to %.4f ns at %.4f ns slew" {*}$paths $slew] : "none"}] \
        [expr {[llength $paths] == 2}] "in the model"
}

set block_slacks [read_text [file join $work block_slacks.txt]]
set model_slacks [port_slacks [get_ports *]]
set compared 0
set listing {}
set worst [dict create max 0.0 min 0.0]
set over {}
dict for {port sides} $block_slacks {
    foreach side {max min} {
        set was [dict get $sides $side]
        set now [expr {[dict exists $model_slacks $port $side] ? [dict get $model_slacks $port $side] : "none"}]
        if {$was eq "none" && $now eq "none"} {
            continue
        }
        incr compared
        if {$was eq "none" || $now eq "none"} {
            lappend over "$port $side: block $was, model $now"
            continue
        }
        set difference [expr {$now - $was}]
        lappend listing [format "%-20s %s %9.4f %9.4f %+8.4f" $port $side $was $now $difference]
        if {abs($difference) > abs([dict get $worst $side])} {
            dict set worst $side $difference
        }
        if {abs($difference) > $tolerance} {
            lappend over [format "%s %s: block %.4f, model %.4f ns" $port $side $was $now]
        }
    }
}
write_text [file join $work compared.txt] [join $listing \n]\n
figure model [file tail $model] info
figure port_slacks_compared $compared [expr {$compared > 0}] "some"
figure worst_setup_difference [format "%+.4f ns" [dict get $worst max]] [expr {abs([dict get $worst max]) <= $tolerance}] "within $tolerance ns"
figure worst_hold_difference [format "%+.4f ns" [dict get $worst min]] [expr {abs([dict get $worst min]) <= $tolerance}] "within $tolerance ns"
figure port_slacks_over [llength $over] [expr {[llength $over] == 0}] 0
foreach line [lrange $over 0 9] {
    puts "  $line"
}
finish
