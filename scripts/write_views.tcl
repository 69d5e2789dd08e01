set flow [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow common.tcl]

set step $::env(VIEWS_STEP)
set out $::env(VIEWS_DIR)
set work [file join $out logs]
file mkdir $work
set corners {slow typ fast}

# the kit's views of one corner, cells and SRAMs alike
proc corner_libs {corner} {
    set names [dict create \
        slow {stdcell_slow_1p08V_125C slow_1p08V_125C} \
        typ {stdcell_typ_1p20V_25C typ_1p20V_25C} \
        fast {stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
    lassign [dict get $names $corner] cells srams
    return [lmap lib $::slow_libs {string map [list stdcell_slow_1p08V_125C $cells slow_1p08V_125C $srams] $lib}]
}

# rectangles of boxes less the box cut, all as {x0 y0 x1 y1}
proc subtract {boxes cut} {
    lassign $cut cx0 cy0 cx1 cy1
    set result {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
            lappend result $box
            continue
        }
        if {$cx0 > $x0} { lappend result [list $x0 $y0 $cx0 $y1] }
        if {$cx1 < $x1} { lappend result [list $cx1 $y0 $x1 $y1] }
        set left [expr {max($x0, $cx0)}]
        set right [expr {min($x1, $cx1)}]
        if {$cy0 > $y0} { lappend result [list $left $y0 $right $cy0] }
        if {$cy1 < $y1} { lappend result [list $left $cy1 $right $y1] }
    }
    return $result
}

proc fail {message} {
    puts "views: FAIL, $message"
    exit 1
}

# port slacks and the worst slack of each corner, in a form that two sessions can compare
proc slack_table {} {
    set table [dict create]
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
        set scene [sta::find_scene $corner]
        dict set table worst $corner max [format %.4f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
        dict set table worst $corner min [format %.4f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    foreach port [get_ports *] {
        foreach side {max min} {
            set slack [get_property $port slack_$side]
            dict set table port [get_full_name $port] $side \
                [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.4f $slack] : "none"}]
        }
    }
    return $table
}

proc read_all_corners {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

switch $step {
    layout {
        read_db $::env(VIEWS_DB)
        set block [ord::get_db_block]
        set tech [ord::get_db_tech]

        # supply grid as pins
        # the TopMetal1 and TopMetal2 stripes and rings become pin shapes of their net beside
        # the taps, so that a top grid can join them anywhere
        set grid_layers {TopMetal1 TopMetal2}
        set grid_pins [dict create]
        foreach net_name {VDD VSS} {
            set bterm [$block findBTerm $net_name]
            if {$bterm eq "NULL"} {
                fail "no supply port $net_name"
            }
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach box [$swire getWires] {
                    set layer [$box getTechLayer]
                    if {[$box isVia] || [$layer getName] ni $grid_layers} {
                        continue
                    }
                    set bpin [odb::dbBPin_create $bterm]
                    odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    $bpin setPlacementStatus FIRM
                    dict lappend grid_pins [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        dict for {layer boxes} $grid_pins {
            puts "views: [llength $boxes] grid pin shapes on $layer"
        }

        write_abstract_lef [file join $work abstract.lef]

        # top metal obstructions
        # Fill covers TopMetal1 and TopMetal2 between the stripes, so the abstract blocks
        # both layers whole, pins included. The pins are cut out again, one spacing wide,
        # because a top wire on a pin would otherwise touch the obstruction.
        set units [$tech getDbUnitsPerMicron]
        set channel [open [file join $work abstract.lef]]
        set lines [split [read $channel] \n]
        close $channel
        set lef {}
        set section ""
        set layer ""
        set obstructions [dict create]
        foreach line $lines {
            set words [regexp -all -inline {\S+} $line]
            set keyword [lindex $words 0]
            if {$section eq "" && $keyword eq "OBS"} {
                set section obs
            } elseif {$section eq "obs" && $keyword eq "LAYER"} {
                set layer [lindex $words 1]
                if {$layer in $grid_layers} {
                    continue
                }
            } elseif {$section eq "obs" && $keyword eq "END"} {
                foreach grid_layer $grid_layers {
                    set boxes [expr {[dict exists $obstructions $grid_layer] ? [dict get $obstructions $grid_layer] : {}}]
                    set spacing [[$tech findLayer $grid_layer] getSpacing]
                    foreach pin [dict get $grid_pins $grid_layer] {
                        lassign $pin x0 y0 x1 y1
                        set boxes [subtract $boxes [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
                            [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]]
                    }
                    if {[llength $boxes]} {
                        lappend lef "    LAYER $grid_layer ;"
                        foreach box $boxes {
                            lappend lef "     RECT [join [lmap value $box {format %.3f [expr {double($value) / $units}]}]] ;"
                        }
                    }
                    puts "views: $grid_layer obstruction in [llength $boxes] rectangles around the grid pins"
                }
                set section done
            } elseif {$section eq "obs" && $layer in $grid_layers} {
                if {$keyword ne "RECT" || [llength $words] != 6} {
                    fail "obstruction on $layer not a rectangle: [string trim $line]"
                }
                dict lappend obstructions $layer [lmap value [lrange $words 1 4] {expr {round($value * $units)}}]
                continue
            }
            lappend lef $line
        }
        if {$section ne "done"} {
            fail "no obstruction section in the abstract"
        }
        set channel [open [file join $out vychegda_rpt.lef] w]
        puts -nonewline $channel [join $lef \n]
        close $channel

        # netlist
        # Filler and decap cells carry no signal and are left out. Antenna diodes stay, because
        # the parasitics name their pins.
        set spacers {}
        foreach library [[ord::get_db] getLibs] {
            foreach master [$library getMasters] {
                if {[$master getType] eq "CORE_SPACER"} {
                    lappend spacers [$master getName]
                }
            }
        }
        set kept [dict create]
        set dropped 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {$master in $spacers} {
                incr dropped
            } else {
                dict incr kept [expr {[[$inst getMaster] isBlock] ? "macros" : "cells"}]
            }
        }
        write_verilog -remove_cells $spacers [file join $out vychegda_rpt.v]
        puts "views: netlist of [dict get $kept cells] cells and [dict get $kept macros] macros, $dropped filler and decap cells left out"

        # parasitics
        # the kit has one set of extraction rules, so every corner gets the same values
        extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
        write_spef [file join $out vychegda_rpt_slow.spef]
        foreach corner [lrange $corners 1 end] {
            file copy -force [file join $out vychegda_rpt_slow.spef] [file join $out vychegda_rpt_$corner.spef]
        }
    }

    sdc {
        # stand-alone constraints
        # The constraints take their port budgets from a helper of the sign-off installation,
        # which picks the register nearest the mean clock arrival. They are read here on the
        # routed layout at every corner and written back flat, with that register as the
        # reference pin.
        set mode $::env(VIEWS_MODE)
        read_all_corners
        read_db $::env(VIEWS_DB)
        set ::clock_tree_built 1
        read_sdc $::env([string toupper $mode]_SDC)
        set_propagated_clock [all_clocks]
        foreach corner $corners {
            read_spef -corner $corner [file join $out vychegda_rpt_$corner.spef]
        }
        # the driving cell is named without its library, so that it serves every corner
        set sdc [file join $out vychegda_rpt_$mode.sdc]
        write_sdc [file join $work ${mode}_written.sdc]
        set channel [open [file join $work ${mode}_written.sdc]]
        set constraints [read $channel]
        close $channel
        set channel [open $sdc w]
        puts -nonewline $channel [regsub -all -line {^(set_driving_cell) -library \S+} $constraints {\1}]
        close $channel
        set channel [open [file join $work ${mode}_slacks.txt] w]
        puts $channel [slack_table]
        close $channel
        puts "views: $sdc written"
    }

    liberty {
        # one corner a session, as several loaded mix their clock-to-output times, and no
        # driving cell, which the model would count into every arc
        set mode $::env(VIEWS_MODE)
        set corner $::env(VIEWS_CORNER)
        foreach lib [corner_libs $corner] {
            read_liberty $lib
        }
        read_db $::env(VIEWS_DB)
        set channel [open [file join $out vychegda_rpt_$mode.sdc]]
        set constraints [read $channel]
        close $channel
        set undriven [file join $work ${mode}_undriven.sdc]
        set channel [open $undriven w]
        puts $channel [join [lsearch -all -inline -not -regexp [split $constraints \n] {^\s*set_driving_cell\s}] \n]
        close $channel
        read_sdc $undriven
        read_spef [file join $out vychegda_rpt_$corner.spef]
        set library vychegda_rpt_${mode}_$corner
        write_timing_model -library_name $library -cell_name vychegda_rpt [file join $out $library.lib]
        puts "views: $library written"
    }

    readback {
        # the written constraints must stand alone on the delivered netlist and parasitics,
        # and time every port as the constraints they came from
        set mode $::env(VIEWS_MODE)
        set sdc [expr {[info exists ::env(VIEWS_SDC)] ? $::env(VIEWS_SDC) : [file join $out vychegda_rpt_$mode.sdc]}]
        set channel [open $sdc]
        set constraints [read $channel]
        close $channel
        set sourced [regexp -all -line {^\s*source\s} $constraints]
        if {$sourced} {
            fail "$sdc sources $sourced file(s)"
        }
        read_all_corners
        read_verilog [file join $out vychegda_rpt.v]
        link_design vychegda_rpt
        if {[catch {read_sdc $sdc} message]} {
            fail "$sdc does not read alone: $message"
        }
        foreach corner $corners {
            read_spef -corner $corner [file join $out vychegda_rpt_$corner.spef]
        }
        set channel [open [file join $work ${mode}_slacks.txt]]
        set expected [read $channel]
        close $channel
        set found [slack_table]
        set misses 0
        foreach corner $corners {
            foreach side {max min} {
                set was [dict get $expected worst $corner $side]
                set now [dict get $found worst $corner $side]
                puts [format "views: %-5s worst %s slack %8s ns, %8s ns from the constraints" $corner $side $now $was]
                if {$now ne $was} {
                    incr misses
                }
            }
        }
        set ports 0
        dict for {port sides} [dict get $expected port] {
            incr ports
            foreach side {max min} {
                set was [dict get $sides $side]
                set now [expr {[dict exists $found port $port $side] ? [dict get $found port $port $side] : "none"}]
                if {$now ne $was} {
                    puts "views: $port $side slack $now ns, $was ns from the constraints"
                    incr misses
                }
            }
        }
        if {$misses} {
            fail "$sdc differs from the constraints in $misses figure(s)"
        }
        puts "views: $sdc reads alone and times $ports ports as the constraints do"
    }

    default {
        fail "unknown step $step"
    }
}
