#!/bin/sh
# words: flow folder, output folder; FUNC_SDC names the functional constraints
set -e
: "${FUNC_SDC:?}"

flow=$1
out=$2
scripts=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"
export FLOW_SCRIPTS="$scripts/../flow"

for file in decap.def spares.def route.odb route.spef; do
    [ -r "$flow/$file" ] || { echo "bad_inputs: $flow/$file missing"; exit 1; }
done

status=0

# a check that fails its good input proves nothing on a bad one
expect_pass() {
    name=$1
    shift
    if "$@" > "$out/$name.log" 2>&1; then
        echo "bad_inputs: $name passes"
    else
        echo "bad_inputs: $name FAILS on its good input, see $out/$name.log"
        status=1
    fi
}

# the check must exit nonzero, and the named figure must be the one that fails
expect_fail() {
    name=$1
    figure=$2
    shift 2
    code=0
    "$@" > "$out/$name.log" 2>&1 || code=$?
    line=$(grep -E "^$figure[[:space:]]" "$out/$name.log" | head -n 1 | tr -s ' ')
    if [ $code -ne 0 ] && echo "$line" | grep -qE '[[:space:]]FAIL([[:space:]]|$)'; then
        echo "bad_inputs: $name rejected, exit $code: $line"
    else
        echo "bad_inputs: $name NOT rejected as expected (exit $code): ${line:-no $figure}, see $out/$name.log"
        status=1
    fi
}

# words: name of the bad input, script that makes it, then the script's settings
build() {
    name=$1
    script=$2
    shift 2
    env "$@" $PNR "$out/$script.tcl" > "$out/$name.build.log" 2>&1 || { tail -20 "$out/$name.build.log"; exit 1; }
    grep '^bad:' "$out/$name.build.log" || true
}

# bad layouts
cat > "$out/decap_window.tcl" <<'EOF'
source [file join $::env(FLOW_SCRIPTS) common.tcl]
read_kit_lefs
read_def $::env(BAD_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]
set size [dbu 100.0]
set members [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $size}]
        set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $size}]
        dict lappend members "$column $row" $inst
    }
}
set fullest ""
dict for {key insts} $members {
    if {$fullest eq "" || [llength $insts] > [llength [dict get $members $fullest]]} {
        set fullest $key
    }
}
foreach inst [dict get $members $fullest] {
    odb::dbInst_destroy $inst
}
lassign $fullest column row
puts [format "bad: %d decaps taken out of the window at (%.0f, %.0f) um" [llength [dict get $members $fullest]] \
    [microns [expr {[$core xMin] + $column * $size}]] [microns [expr {[$core yMin] + $row * $size}]]]
write_def $::env(BAD_OUT)
EOF

cat > "$out/decap_share.tcl" <<'EOF'
source [file join $::env(FLOW_SCRIPTS) common.tcl]
read_kit_lefs
read_def $::env(BAD_IN)
set removed 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]] && [incr index] % 3} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "bad: $removed of $index decaps taken out"
write_def $::env(BAD_OUT)
EOF

cat > "$out/decap_halo_rows.tcl" <<'EOF'
source [file join $::env(FLOW_SCRIPTS) common.tcl]
read_kit_lefs
read_def $::env(BAD_IN)
set block [ord::get_db_block]
set reach [expr {3 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set decaps {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend decaps [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set fullest {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set members {}
    foreach decap $decaps {
        lassign $decap inst x y
        if {$x >= [$box xMin] && $x < [$box xMax] && (($y >= [$box yMin] - $reach && $y < [$box yMin])
                || ($y >= [$box yMax] && $y < [$box yMax] + $reach))} {
            lappend members $inst
        }
    }
    if {[llength $members] > [llength [lindex $fullest 1]]} {
        set fullest [list $box $members]
    }
}
lassign $fullest box members
foreach inst $members {
    odb::dbInst_destroy $inst
}
puts [format "bad: %d decaps taken out of the three rows beside the halo at (%.2f, %.2f) um" [llength $members] \
    [microns [$box xMin]] [microns [$box yMin]]]
write_def $::env(BAD_OUT)
EOF

cat > "$out/decap_on_cell.tcl" <<'EOF'
source [file join $::env(FLOW_SCRIPTS) common.tcl]
read_kit_lefs
read_def $::env(BAD_IN)
set block [ord::get_db_block]
set decap [$block findInst decap_0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
        $decap setOrient [$inst getOrient]
        $decap setLocation {*}[$inst getLocation]
        puts "bad: decap_0 moved onto [$inst getName]"
        break
    }
}
write_def $::env(BAD_OUT)
EOF

cat > "$out/spare_group.tcl" <<'EOF'
source [file join $::env(FLOW_SCRIPTS) common.tcl]
read_kit_lefs
read_def $::env(BAD_IN)
set block [ord::get_db_block]
set corner ""
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(\d+)_} [$inst getName] -> column row]} {
        if {$corner eq "" || $column + $row > [tcl::mathop::+ {*}$corner]} {
            set corner [list $column $row]
        }
    }
}
set prefix "spare_[join $corner _]_"
set removed 0
foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
set tie_net [$block findNet ${prefix}low]
if {$tie_net ne "NULL"} {
    odb::dbNet_destroy $tie_net
}
puts "bad: spare group [string trimright $prefix _] ($removed cells) taken out"
write_def $::env(BAD_OUT)
EOF

cat > "$out/topmetal2_strap.tcl" <<'EOF'
source [file join $::env(FLOW_SCRIPTS) common.tcl]
read_kit_lefs
read_def $::env(BAD_IN)
set block [ord::get_db_block]
set lines [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" && [$box getDY] > [dbu 5.0]
                    && [$box getDX] > [$box getDY] && [$box getWireShapeType] eq "STRIPE"} {
                dict lappend lines $net_name [list $box $swire]
            }
        }
    }
}
set pair ""
foreach low [dict get $lines VSS] {
    set box [lindex $low 0]
    foreach high [dict get $lines VDD] {
        set other [lindex $high 0]
        set gap [expr {[$other yMin] - [$box yMax]}]
        if {$gap > 0 && ($pair eq "" || $gap < [lindex $pair 0])} {
            set pair [list $gap $low]
        }
    }
}
lassign $pair gap low
lassign $low box swire
set shift [expr {$gap - [dbu 3.0]}]
odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] \
    [expr {[$box yMax] + $shift}] [$box getWireShapeType]
puts [format "bad: VSS strap at y %.2f um moved %.2f um up, 3 um below VDD" [microns [$box yMin]] [microns $shift]]
odb::dbSBox_destroy $box
write_def $::env(BAD_OUT)
EOF

cat > "$out/supply_tap.tcl" <<'EOF'
source [file join $::env(FLOW_SCRIPTS) common.tcl]
read_kit_lefs
read_def $::env(BAD_IN)
set bpin [lindex [[[ord::get_db_block] findBTerm VDD] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
puts [format "bad: VDD tap at x %.1f um taken out" [microns [$box xMin]]]
odb::dbBPin_destroy $bpin
write_def $::env(BAD_OUT)
EOF

cat > "$out/macro_gap.tcl" <<'EOF'
source [file join $::env(FLOW_SCRIPTS) common.tcl]
read_kit_lefs
read_def $::env(BAD_IN)
set kept [dict get [find_macros] "KB 0"]
lassign [$kept getLocation] x y
$kept setPlacementStatus PLACED
$kept setLocation [expr {$x - [dbu 0.96]}] $y
puts "bad: [$kept getName] moved 0.96 um towards its audio FIFO"
write_def $::env(BAD_OUT)
EOF

cat > "$out/row_keepout.tcl" <<'EOF'
source [file join $::env(FLOW_SCRIPTS) common.tcl]
read_kit_lefs
read_def $::env(BAD_IN)
set block [ord::get_db_block]
set log [dict get [find_macros] LOG]
set box [$log getBBox]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set x [expr {[$box xMax] + [dbu 0.96]}]
odb::dbRow_create $block bad_row $site $x [expr {[$box yMin] + 10 * [$site getHeight]}] R0 HORIZONTAL 40 [$site getWidth]
puts [format "bad: a row starts 0.96 um east of %s" [$log getName]]
write_def $::env(BAD_OUT)
EOF

# clock faults are routed and extracted again, so only the fault differs from the good layout
cat > "$out/route_edit.tcl" <<'EOF'
source [file join $::env(FLOW_SCRIPTS) common.tcl]
read_db $::env(BAD_IN)
set block [ord::get_db_block]
setup_routing
global_route -start_incremental

proc driver_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend loads $iterm
        }
    }
    return $loads
}

set touched {}
switch $::env(BAD_FAULT) {
    bypass {
        # every sink of clk_reg's tree moves onto the port net, and the tree is taken out
        set port [[$block findBTerm clk_reg] getNet]
        set frontier [list $port]
        set tree_insts {}
        set tree_nets {}
        set sinks {}
        while {[llength $frontier]} {
            set net [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            foreach iterm [loads_of $net] {
                set inst [$iterm getInst]
                if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                    lappend tree_insts $inst
                    set next [driver_net $inst]
                    if {$next ne "NULL"} {
                        lappend tree_nets $next
                        lappend frontier $next
                    }
                } else {
                    lappend sinks $iterm
                }
            }
        }
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $port
        }
        # the tree's pads are kept from the flow's repairs
        foreach inst $tree_insts {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
        }
        foreach net $tree_nets {
            odb::dbNet_destroy $net
        }
        lappend touched $port
        puts "bad: [llength $sinks] sinks of clk_reg on its port, [llength $tree_insts] tree cells taken out"
    }
    fanout {
        # the sinks of the nearest leaf join a leaf of 8
        set leaves {}
        foreach net [$block getNets] {
            if {[string match clknet_leaf_*_clk [$net getName]]} {
                lappend leaves $net
            }
        }
        set leaves [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $leaves]
        foreach net $leaves {
            if {[llength [loads_of $net]] == 8} {
                set full $net
                break
            }
        }
        lassign [[[$full getFirstOutput] getInst] getLocation] x y
        set nearest ""
        foreach net $leaves {
            if {$net eq $full} {
                continue
            }
            lassign [[[$net getFirstOutput] getInst] getLocation] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $net]
            }
        }
        set donor [lindex $nearest 1]
        set moved [lrange [loads_of $donor] 0 3]
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $full
        }
        lappend touched $full $donor
        puts "bad: [llength $moved] sinks of [$donor getName] moved to [$full getName], fanout [llength [loads_of $full]]"
    }
    delay {
        # a slow delay gate drives one tap of the clk tree in place of its buffer, and the cells it pushes
        # aside are routed again. A leaf buffer would be enough where the tree has no taps.
        set leaf ""
        foreach pattern {{^clk_tap_[a-z]+_[0-9_]+$} {^clkbuf_leaf_.*_clk$}} {
            foreach inst [$block getInsts] {
                if {[regexp $pattern [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
                        && ![string match *_feed_* [$inst getName]] && ![string match *_pad_* [$inst getName]]
                        && ($leaf eq "" || [string compare [$inst getName] [$leaf getName]] < 0)} {
                    set leaf $inst
                }
            }
            if {$leaf ne ""} {
                break
            }
        }
        set places [dict create]
        foreach inst [$block getInsts] {
            dict set places $inst [$inst getLocation]
        }
        $leaf setDoNotTouch 0
        $leaf swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
        detailed_placement
        check_placement
        set moved 0
        foreach inst [$block getInsts] {
            if {$inst ne $leaf && [dict get $places $inst] eq [$inst getLocation]} {
                continue
            }
            incr moved
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $touched} {
                    lappend touched $net
                }
            }
        }
        puts "bad: [$leaf getName] is now sg13g2_dlygate4sd3_1, cells placed again: $moved"
    }
}

foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(BAD_OUT).drc.rpt -droute_end_iter 30
write_db $::env(BAD_OUT).odb
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $::env(BAD_OUT).spef
EOF

echo "bad_inputs: building bad layouts in $out"
for name in decap_window decap_halo_rows decap_share decap_on_cell; do
    build $name $name BAD_IN="$flow/decap.def" BAD_OUT="$out/$name.def"
done
for name in spare_group topmetal2_strap supply_tap macro_gap row_keepout; do
    build $name $name BAD_IN="$flow/spares.def" BAD_OUT="$out/$name.def"
done
for fault in bypass fanout delay; do
    build clock_$fault route_edit BAD_IN="$flow/route.odb" BAD_OUT="$out/clock_$fault" BAD_FAULT=$fault
done
{ cat "$FUNC_SDC"; echo "set_max_transition -clock_path 0.05 [all_clocks]"; } > "$out/func_clock_slew.sdc"

# good inputs
decap_check="$scripts/check_decap.tcl"
floorplan_check="$scripts/check_floorplan.tcl"
clock_check="$scripts/check_clocks.tcl"
clocks="CHECK_CORNER=slow CHECK_SDC=$FUNC_SDC"
expect_pass good_decap env CHECK_DEF="$flow/decap.def" $PNR "$decap_check"
expect_pass good_floorplan env CHECK_DEF="$flow/spares.def" $PNR "$floorplan_check"
expect_pass good_clocks env $clocks CHECK_DB="$flow/route.odb" CHECK_SPEF="$flow/route.spef" $PNR "$clock_check"

# bad inputs
expect_fail decap_window windows_without_decap env CHECK_DEF="$out/decap_window.def" $PNR "$decap_check"
expect_fail decap_halo_rows windows_without_decap env CHECK_DEF="$out/decap_halo_rows.def" $PNR "$decap_check"
expect_fail decap_share decap_share_pct env CHECK_DEF="$out/decap_share.def" $PNR "$decap_check"
expect_fail decap_on_cell decaps_on_cells_or_halos env CHECK_DEF="$out/decap_on_cell.def" $PNR "$decap_check"
expect_fail spare_group spare_worst_distance_um env CHECK_DEF="$out/spare_group.def" $PNR "$floorplan_check"
expect_fail topmetal2_strap topmetal2_closest_wide_lines_um env CHECK_DEF="$out/topmetal2_strap.def" $PNR "$floorplan_check"
expect_fail supply_tap supply_taps_VDD env CHECK_DEF="$out/supply_tap.def" $PNR "$floorplan_check"
expect_fail macro_gap macro_well_gap_um env CHECK_DEF="$out/macro_gap.def" $PNR "$floorplan_check"
expect_fail row_keepout rows_in_well_keepouts env CHECK_DEF="$out/row_keepout.def" $PNR "$floorplan_check"
expect_fail clock_bypass clk_reg_sinks_on_port env $clocks CHECK_DB="$out/clock_bypass.odb" \
    CHECK_SPEF="$out/clock_bypass.spef" $PNR "$clock_check"
expect_fail clock_fanout clk_nets_over_fanout env $clocks CHECK_DB="$out/clock_fanout.odb" \
    CHECK_SPEF="$out/clock_fanout.spef" $PNR "$clock_check"
expect_fail clock_delay clk_skew_ns env $clocks CHECK_DB="$out/clock_delay.odb" \
    CHECK_SPEF="$out/clock_delay.spef" $PNR "$clock_check"
expect_fail clock_slew clk_pins_over_slew_limit env CHECK_CORNER=slow CHECK_SDC="$out/func_clock_slew.sdc" \
    CHECK_DB="$flow/route.odb" CHECK_SPEF="$flow/route.spef" $PNR "$clock_check"
expect_fail clock_parasitics inputs env $clocks CHECK_DB="$flow/route.odb" CHECK_SPEF="$out/missing.spef" \
    $PNR "$clock_check"

if [ $status -ne 0 ]; then
    echo "bad_inputs: FAIL"
    exit 1
fi
echo "bad_inputs: every check rejected its bad inputs"
