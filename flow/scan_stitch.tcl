source [file join [file dirname [info script]] common.tcl]

read_slow_libs
read_db [stage_path spares.odb]
setup_timing
set_dont_use $repair_dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set clk_chains 31

proc center {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_center {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc place_near {inst x y} {
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# clock port behind a register's clock pin, through buffers and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

# up the west half of a region and down the east half, so both chain ends lie at the south edge
proc serpentine {items} {
    set by_x [lsort -real -index 1 $items]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
    return [concat $west $east]
}

# scan registers by clock
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop || [string match spare_* [$inst getName]]} {
        continue
    }
    set root [clock_root $inst]
    if {$root ni {clk clk_reg}} {
        error "scan: [$inst getName] is clocked from '$root', not from clk or clk_reg"
    }
    lassign [center $inst] x y
    dict lappend flops $root [list $inst $x $y]
}
puts "scan: [llength [dict get $flops clk]] registers on clk, [llength [dict get $flops clk_reg]] on clk_reg"

# chains 0 to 30 take columns of equal register count from west to east
set chains {}
set by_x [lsort -real -index 1 [dict get $flops clk]]
set total [llength $by_x]
set first 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set length [expr {$total / $clk_chains + ($chain < $total % $clk_chains ? 1 : 0)}]
    set column [lrange $by_x $first [expr {$first + $length - 1}]]
    lappend chains [list clk [serpentine $column]]
    incr first $length
}
lappend chains [list clk_reg [serpentine [dict get $flops clk_reg]]]

# a first synchronizer stage must not drive scan_out, so the last other register of its chain takes the end
set ordered {}
foreach entry $chains {
    lassign $entry clock items
    set insts [lmap item $items {lindex $item 0}]
    set last [expr {[llength $insts] - 1}]
    for {set position $last} {$position > 0} {incr position -1} {
        if {![string match *stage1_q* [[lindex $insts $position] getName]]} {
            break
        }
    }
    if {$position != $last} {
        set insts [concat [lrange $insts 0 [expr {$position - 1}]] [lrange $insts [expr {$position + 1}] end] \
            [list [lindex $insts $position]]]
    }
    lappend ordered [list $clock $insts]
}

# stitching
set buffer_master [$db findMaster sg13g2_buf_2]
set core_y0 [microns [[$block getCoreArea] yMin]]
set old_nets {}
set chain 0
foreach entry $ordered {
    lassign $entry clock insts
    foreach inst $insts {
        if {[clock_root $inst] ne $clock} {
            error "scan: chain $chain mixes clocks at [$inst getName]"
        }
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $in_net
    }
    lassign [pin_center $scan_in] x y
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buf_$chain]
    [$buffer findITerm A] connect $in_net
    set link [odb::dbNet_create $block scan_head_$chain]
    [$buffer findITerm X] connect $link
    place_near $buffer $x [expr {$core_y0 + 2.0}]

    set position 0
    foreach inst $insts {
        set shift_in [$inst findITerm SCD]
        $shift_in disconnect
        $shift_in connect $link
        set q [$inst findITerm Q]
        set link [$q getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block scan_link_${chain}_$position]
            $q connect $link
        }
        incr position
    }

    # the synthesized netlist drives scan_out low through a port buffer, which now takes the chain
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$scan_out getNet]
    set buffer NULL
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "NULL"} {
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buf_$chain]
        [$buffer findITerm X] connect $out_net
    } else {
        lappend old_nets [[$buffer findITerm A] getNet]
        [$buffer findITerm A] disconnect
    }
    [$buffer findITerm A] connect $link
    lassign [pin_center $scan_out] x y
    place_near $buffer $x [expr {$core_y0 + 2.0}]
    incr chain
}

# remove the tie cells and buffers that held scan_out low
set swept 0
while {[llength $old_nets]} {
    set net [lindex $old_nets 0]
    set old_nets [lrange $old_nets 1 end]
    if {[lsearch -exact $old_nets $net] >= 0} {
        continue
    }
    set loads [llength [$net getBTerms]]
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        continue
    }
    foreach inst $drivers {
        if {![regexp {^sg13g2_(buf|inv)_\d+$|^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend old_nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        incr swept
    }
    odb::dbNet_destroy $net
}
puts "scan: removed $swept cells that tied scan_out low"

# scan enable tree
# placement repair left a deep chain of buffers and inverter pairs on scan_en, so the tree is
# rebuilt here by location, at most 8 loads on every driver
set enable_net [[$block findBTerm scan_en] getNet]
set leaves {}
set old_cells {}
set frontier [list [list $enable_net 0]]
while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
        lassign $entry net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} {
                lappend old_cells $inst
                lappend next [list [output_net $inst] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
            } elseif {[[$iterm getMTerm] getName] eq "SCE" && !$inverted} {
                lappend leaves $iterm
            } else {
                error "scan: scan_en reaches [$inst getName] pin [[$iterm getMTerm] getName] with inversion $inverted"
            }
        }
    }
    set frontier $next
}
foreach iterm $leaves {
    $iterm disconnect
}
foreach inst $old_cells {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
}
puts "scan: [llength $leaves] scan enable loads, [llength $old_cells] old tree cells removed"

# halves along the longer side, in whole groups of eight loads
proc cluster {items} {
    if {[llength $items] <= 8} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set groups [expr {([llength $sorted] + 7) / 8}]
    set half [expr {8 * (($groups + 1) / 2)}]
    return [concat [cluster [lrange $sorted 0 [expr {$half - 1}]]] [cluster [lrange $sorted $half end]]]
}

set loads {}
foreach iterm $leaves {
    lassign [center [$iterm getInst]] x y
    lappend loads [list $iterm $x $y]
}
set level 0
set tree_cells 0
while {[llength $loads] > 8} {
    set master [$db findMaster [expr {$level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]]
    set next {}
    set group_index 0
    foreach group [cluster $loads] {
        set name scan_en_${level}_$group_index
        set buffer [odb::dbInst_create $block $master ${name}_buf]
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm X] connect $net
        set sum_x 0.0
        set sum_y 0.0
        foreach item $group {
            lassign $item iterm x y
            $iterm connect $net
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        place_near $buffer $x $y
        lappend next [list [$buffer findITerm A] $x $y]
        incr group_index
        incr tree_cells
    }
    puts "scan: scan enable level $level, [llength $next] buffers"
    set loads $next
    incr level
}
set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] scan_en_root_buf]
set root_net [odb::dbNet_create $block scan_en_root]
[$root findITerm A] connect $enable_net
[$root findITerm X] connect $root_net
foreach item $loads {
    [lindex $item 0] connect $root_net
}
lassign [pin_center [$block findBTerm scan_en]] x y
place_near $root $x [expr {$core_y0 + 2.0}]
incr tree_cells
puts "scan: scan enable tree of $tree_cells buffers in [expr {$level + 1}] levels"

# repair with the enable free
# the functional constraints hold scan_en at 0, which would hide the tree's slew and load from repair
global_connect
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
set_max_transition $repair_max_slew [current_design]
repair_design
read_sdc $::env(SDC)
global_connect
detailed_placement
check_placement

# chain report
set lengths {}
set chain 0
set chain_file [open [stage_path scan_chains.txt] w]
foreach entry $ordered {
    lassign $entry clock insts
    set wire 0.0
    set previous [pin_center [$block findBTerm "scan_in\[$chain\]"]]
    foreach inst $insts {
        set here [center $inst]
        set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
        set previous $here
    }
    puts [format "scan: chain %2d on %-7s %4d registers, %6.0f um from scan_in to the last register" \
        $chain $clock [llength $insts] $wire]
    puts $chain_file "$chain $clock [llength $insts] [join [lmap inst $insts {$inst getName}] " "]"
    if {$clock eq "clk"} {
        lappend lengths [llength $insts]
    }
    incr chain
}
close $chain_file
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "scan: clk chains %d to %d registers, spread %.2f%%" $shortest $longest \
    [expr {100.0 * ($longest - $shortest) / $shortest}]]

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -sort_by_slack -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db [stage_path scan_stitch.odb]
write_def [stage_path scan_stitch.def]
