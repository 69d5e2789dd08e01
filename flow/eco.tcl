source [file join [file dirname [info script]] common.tcl]

set eco_dir $::env(ECO_DIR)
read_corner_libs
read_db $::env(ECO_START)
setup_timing
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
setup_routing

set block [ord::get_db_block]

proc report_slack {title} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        puts [format "eco: %s, %s corner, setup slack %.3f ns, hold slack %.3f ns" $title $corner $setup $hold]
    }
    foreach entry $::changed {
        set cell [get_cells [[lindex $entry 1] getName]]
        set slacks {}
        foreach pin_name {D Q Q_N} {
            set pin [get_pins -of_objects $cell -filter "lib_pin_name == $pin_name"]
            foreach property {slack_max slack_min} {
                set slack [get_property $pin $property]
                lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.3f $slack] : "none"}]
            }
        }
        puts "eco: $title, [lindex $entry 0] setup and hold slack (ns): D [lrange $slacks 0 1], Q [lrange $slacks 2 3], Q_N [lrange $slacks 4 5]"
    }
}

# registers with a new reset value
# Synthesis names a register after its reset value ($_DFF_PP0_, $_DFF_PP1_), so a register of the
# eco netlist that the layout holds under the other name has changed. Its flip-flop still resets
# to 0, so the eco inverts what the flip-flop stores.
set flops [dict create]
foreach inst [$block getInsts] {
    if {[is_flop [[$inst getMaster] getName]]} {
        dict set flops [string map {\\ ""} [$inst getName]] $inst
    }
}
set changed {}
set record [open $::env(ECO_REGISTERS)]
while {[gets $record line] >= 0} {
    lassign [split $line \t] register fate instance
    if {[string match #* $line] || $fate ne "kept" || [dict exists $flops $instance]} {
        continue
    }
    if {![regexp {^(.*\$_DFFE?_[PN][PN])([01])(.*)$} $instance -> head value tail]} {
        error "eco: register $register ($instance) of the eco netlist is not in the layout"
    }
    set frozen_name $head[expr {1 - $value}]$tail
    if {![dict exists $flops $frozen_name]} {
        error "eco: register $register ($instance) of the eco netlist is not in the layout"
    }
    lappend changed [list $register [dict get $flops $frozen_name] $value]
    puts "eco: register $register resets to $value, flip-flop $frozen_name"
}
close $record
if {[llength $changed] == 0} {
    error "eco: no register of the eco netlist has a new reset value"
}

# timing of the frozen layout
read_spef $::env(ECO_START_SPEF)
report_slack "frozen layout"

# cells and wires of the frozen layout
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
write_def [file join $eco_dir start.def]

# spare gates that invert
# A spare gate is free while every input is on its group's tie net and its output is open. A nor2
# inverts its A input while B stays tied low, and a nand2 inverts with both inputs on one net,
# which loads that net twice. Each counts farther off than it lies (10 and 20 um), so that a free
# inverter about as near goes first.
set spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_\d+_\d+_(inverter|nand|nor)$} $name -> role]} {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
            set free 0
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set free 0
        }
    }
    if {$free} {
        set inputs [dict get {inverter A nor A nand {A B}} $role]
        set penalty [dict get {inverter 0.0 nor 10.0 nand 20.0} $role]
        lassign [$inst getLocation] x y
        lappend spares [list $inst $inputs [dbu $penalty] $x $y]
    }
}
puts "eco: [llength $spares] free spare gates that invert"

# the cells' Liberty limit, which sign-off holds every net to
set max_fanout 8

proc iterm_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# a load of Q on the scan path: a scan input, or a buffer or delay cell that feeds only such
# loads, as the hold repairs put between neighbours of a chain. The repair after routing uses
# delay cells: one stood between a rewired register and the next of its chain on the five-output
# part of release 1.5, and moved to Q_N with the register's other loads, it inverted the chain
# from there on (run S16).
proc scan_path_load {iterm} {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        return 1
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
        return 0
    }
    set output [iterm_of $inst X]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach load [$net getITerms] {
        if {[$load getId] != [$output getId] && ![scan_path_load $load]} {
            return 0
        }
    }
    return 1
}

# rewiring
# The inverter takes the flip-flop's data input. Q_N takes the loads of Q and Q takes those of
# Q_N, but the scan path to the next register of the chain stays on Q, because shifting
# bypasses the inverter.
global_route -start_incremental
set touched [dict create]
set used {}
set rewired {}
foreach entry $changed {
    lassign $entry register flop
    set tag [string trim [regsub -all {\W+} $register _] _]
    lassign [$flop getLocation] flop_x flop_y

    set data_pin [iterm_of $flop D]
    set data_net [$data_pin getNet]
    if {$data_net eq "NULL"} {
        error "eco: the data input of $register is open"
    }
    set loads [expr {[llength [$data_net getITerms]] + [llength [$data_net getBTerms]] - 2}]

    set best ""
    foreach spare $spares {
        lassign $spare inst inputs penalty x y
        if {[lsearch -exact $used $inst] >= 0 || $loads + [llength $inputs] > $max_fanout} {
            continue
        }
        set cost [expr {abs($x - $flop_x) + abs($y - $flop_y) + $penalty}]
        if {$best eq "" || $cost < $best_cost} {
            set best $inst
            set best_inputs $inputs
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "eco: no free spare gate for $register"
    }
    lappend used $best
    $best setDoNotTouch 0

    set inverted_net [odb::dbNet_create $block ${tag}_eco_d]
    foreach pin $best_inputs {
        set iterm [iterm_of $best $pin]
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
        $iterm disconnect
        $iterm connect $data_net
    }
    [iterm_of $best Y] connect $inverted_net
    $data_pin disconnect
    $data_pin connect $inverted_net

    set q_pin [iterm_of $flop Q]
    set qn_pin [iterm_of $flop Q_N]
    set q_net [$q_pin getNet]
    set qn_net [$qn_pin getNet]
    if {$q_net eq "NULL"} {
        error "eco: the Q output of $register is open"
    }
    set scan_path {}
    foreach iterm [$q_net getITerms] {
        if {[$iterm getId] != [$q_pin getId] && [scan_path_load $iterm]} {
            lappend scan_path $iterm
        }
    }
    if {$qn_net eq "NULL" && [llength $scan_path] > 0} {
        set qn_net [odb::dbNet_create $block ${tag}_eco_q]
    }
    $q_pin disconnect
    $qn_pin disconnect
    if {$qn_net ne "NULL"} {
        $q_pin connect $qn_net
    }
    $qn_pin connect $q_net
    foreach iterm $scan_path {
        $iterm disconnect
        $iterm connect $qn_net
    }
    set scan_loads [llength $scan_path]

    # where every load of Q was on the scan path, Q_N is left nothing to drive, and the net that
    # it would hold alone is taken out rather than left with a single pin
    if {[llength [$q_net getITerms]] + [llength [$q_net getBTerms]] < 2} {
        $qn_pin disconnect
        puts "eco: $register drives only the scan path, so Q_N is left open and [$q_net getName] is taken out"
        odb::dbNet_destroy $q_net
        set q_net NULL
    }

    foreach net [list $data_net $inverted_net $q_net $qn_net] {
        if {$net ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }
    lassign [$best getLocation] x y
    set distance [microns [expr {abs($x - $flop_x) + abs($y - $flop_y)}]]
    puts [format "eco: %s takes spare %s (%s on %s) at %.2f %.2f um, %.1f um away, %d scan path loads kept on Q" \
        $register [$best getName] [[$best getMaster] getName] [join $best_inputs " "] [microns $x] [microns $y] \
        $distance $scan_loads]
    lappend rewired [list $register [$flop getName] [$best getName] [[$best getMaster] getName] [format %.2f $distance]]
}

# rewired flip-flops and their spares, for scripts/eco_paths.tcl
set channel [open [file join $eco_dir rewired.tsv] w]
puts $channel "# register\tflip-flop\tspare\tspare cell\tdistance (um)"
foreach row $rewired {
    puts $channel [join $row \t]
}
close $channel

# lower metal fill taken out
# The fill of scripts/metal_fill.py lies between the real shapes of the SRAMs and so on their
# obstructions, which the router counts as shorts. It is taken out while the router runs and put
# back afterwards, where no wire has changed.
set lower_metals {Metal1 Metal2 Metal3 Metal4 Metal5}
set saved_fills {}
foreach fill [$block getFills] {
    set layer_name [[$fill getTechLayer] getName]
    if {[lsearch -exact $lower_metals $layer_name] >= 0} {
        set box [$fill getRect]
        lappend saved_fills [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbFill_destroy $fill
    }
}
puts "eco: [llength $saved_fills] lower metal fill shapes taken out"

# incremental routing of the touched nets
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets touched: [lsort [dict keys $touched]]"
global_route -end_incremental

# the router's own options (PNR_ECO_ROUTE_OPTIONS) keep its antenna cures to metal bridges, so
# that no diode is added
set route_options [expr {[info exists ::env(PNR_ECO_ROUTE_OPTIONS)] ? $::env(PNR_ECO_ROUTE_OPTIONS) : ""}]
proc route_in_detail {options} {
    set drc_report [file join $::eco_dir eco_drc.rpt]
    detailed_route -output_drc $drc_report -droute_end_iter 30 -verbose 1 {*}$options
    set channel [open $drc_report]
    set violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $violations
}
set violations [route_in_detail $route_options]
puts "eco: $violations violations after detailed routing"

# antenna repair
# Repair on the global routes would reroute every net that the estimate finds long, so only the
# detailed routes are checked, and repaired with metal bridges where they break the rules.
set antenna_report [file join $eco_dir eco_antenna.rpt]
set antenna_nets [check_antennas -report_file $antenna_report]
puts "eco: $antenna_nets nets break the antenna rules"
if {$antenna_nets > 0} {
    repair_antennas -ratio_margin 30 -jumper_only
    set violations [route_in_detail $route_options]
    set antenna_nets [check_antennas -report_file $antenna_report]
    puts "eco: $violations violations and $antenna_nets antenna nets after antenna repair"
}

set unrouted 0
foreach net [dict values $touched] {
    if {[$net getWire] eq "NULL"} {
        puts "eco: [$net getName] has no wire"
        incr unrouted
    }
}

# no cell added, removed, moved or changed
set moved 0
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
        incr added
    } elseif {[dict get $places $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
set removed [expr {[dict size $places] + $added - [llength [$block getInsts]]}]
puts "eco: cells added $added, removed $removed, moved or changed $moved"

if {$violations > 0 || $antenna_nets > 0 || $unrouted > 0 || $added + $removed + $moved > 0} {
    puts "eco: FAIL, the routed eco is not clean or changed cells"
    exit 1
}

# metal fill of the touched tiles
# The fill tiles of scripts/metal_fill.py that lie near a wire that changed are filled again
# from the real shapes, and every other tile keeps its fill.
set routed_def [file join $eco_dir eco_route.def]
write_def $routed_def
set fill_file [file join $eco_dir metal_fill.txt]
set fill_args [list --before [file join $eco_dir start.def] --def $routed_def --platform $platform --out $fill_file]
foreach lef [list $tech_lef $cell_lef {*}$sram_lefs] {
    lappend fill_args --lef $lef
}
lappend fill_args --gds $pdk/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
foreach master $sram_masters {
    lappend fill_args --gds $pdk/libs.ref/sg13g2_sram/gds/$master.gds
}
exec $::env(LAYOUT_PYTHON) [file join [file dirname [info script]] .. eco metal_fill_tiles.py] {*}$fill_args >@ stdout 2>@ stderr

set tech [ord::get_db_tech]
set tiles {}
set shapes {}
set channel [open $fill_file]
while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "tile"} {
        lappend tiles [lrange $line 1 4]
    } else {
        lappend shapes $line
    }
}
close $channel

set cleared 0
foreach shape $saved_fills {
    lassign $shape layer_name x1 y1 x2 y2
    set inside 0
    foreach tile $tiles {
        lassign $tile left bottom right top
        if {$x1 >= $left && $y1 >= $bottom && $x2 <= $right && $y2 <= $top} {
            set inside 1
            break
        }
    }
    if {$inside} {
        incr cleared
    } else {
        lappend shapes $shape
    }
}
foreach shape $shapes {
    lassign $shape layer_name x1 y1 x2 y2
    odb::dbFill_create $block 0 0 [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
}
puts "eco: fill of [llength $tiles] tiles drawn again, [expr {[llength $shapes] - [llength $saved_fills] + $cleared}] shapes in place of $cleared"

write_db [file join $eco_dir eco.odb]
write_def [file join $eco_dir eco.def]
file delete $routed_def

# timing of the eco layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file join $eco_dir eco.spef]
read_spef [file join $eco_dir eco.spef]
report_checks -path_delay max -scenes slow -group_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 1 -format end
report_tns -max
report_tns -min
report_slack "eco layout"

puts "eco: spares used: [lmap inst $used {$inst getName}]"
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
    puts [format "eco: FAIL, negative slack (setup %.3f ns, hold %.3f ns)" [sta::worst_slack -max] [sta::worst_slack -min]]
    exit 1
}
