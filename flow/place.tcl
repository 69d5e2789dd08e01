source [file join [file dirname [info script]] common.tcl]

read_slow_libs
read_db [stage_path decap_pattern.odb]
setup_timing
set block [ord::get_db_block]
setup_routing

set_dont_use $repair_dont_use

# the clock tree clocks each SRAM ahead of its capture registers, so placement times the reads
# with the lead's floor on the macro clock pins
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_2P_*" *] -filter "name =~ *CLK"]
set_clock_latency -$macro_lead_floor_delay_line $sram_pins
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *] -filter "name =~ *CLK"]
set_clock_latency -$macro_lead_floor $sram_pins

# target density a few points over the rows' average, so that no zone is packed while another stays empty
set cell_area [cell_area]
set free_area [free_row_area]
set density [expr {min(0.9, $cell_area / $free_area + 0.06)}]
puts [format "place: %.0f um2 of cells over %.0f um2 of free rows (%.1f%%), target density %.2f" \
    $cell_area $free_area [expr {100.0 * $cell_area / $free_area}] $density]

# port buffers
# every port meets a buffer of its own, so the board load and drive stay off the logic. They go in
# ahead of global placement so that the placer puts them beside their pins.
buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven -density $density

# capture in the corridor
# Capture sends its packets east over the bus and writes the log four words at a time. The placer
# once drew it out of the spine's height, into the strip north of the five-output part's log and
# across the host stores (runs G15 and G17): repair buffers there were routed round the stores, and
# the west column's clock taps came 0.25 ns late. Where more than half of capture's registers lie
# outside the height of the delay-line macros and the log, placement runs again with capture's
# registers and the logic of their data inputs, back to other registers and the ports, fenced to
# the corridor east of the delay-line macros at the spine's height.
set macros [find_macros]
set column_boxes [lmap role {DL_A DL_B LOG} {[dict get $macros $role] getBBox}]
set column_bottom [tcl::mathfunc::min {*}[lmap box $column_boxes {$box yMin}]]
set column_top [tcl::mathfunc::max {*}[lmap box $column_boxes {$box yMax}]]
set capture_cells [dict create]
set outside 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_capture.* $name] && ![string match u_capture.u_log.* $name]} {
        dict set capture_cells $name $inst
        set y [lindex [$inst getLocation] 1]
        if {$y < $column_bottom || $y > $column_top} {
            incr outside
        }
    }
}
set capture_registers [dict size $capture_cells]
puts [format "place: %d of %d capture registers outside the height of the delay line and the log" $outside $capture_registers]
set capture_group ""
if {2 * $outside > $capture_registers} {
    set frontier [dict values $capture_cells]
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            set register [is_flop [[$inst getMaster] getName]]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || ($register && [[$iterm getMTerm] getName] ne "D")} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL" || [llength [$net getBTerms]]} {
                    continue
                }
                foreach driver [$net getITerms] {
                    set cell [$driver getInst]
                    set master [$cell getMaster]
                    if {![$driver isOutputSignal] || [$master isBlock] || [is_flop [$master getName]]
                        || [string match *slgcp* [$master getName]] || [dict exists $capture_cells [$cell getName]]} {
                        continue
                    }
                    dict set capture_cells [$cell getName] $cell
                    lappend next $cell
                }
            }
        }
        set frontier $next
    }
    set capture_area 0.0
    foreach inst [dict values $capture_cells] {
        set capture_area [expr {$capture_area + [cell_area_of $inst]}]
    }
    set corridor_west [tcl::mathfunc::max {*}[lmap box $column_boxes {microns [$box xMax]}]]
    set spine_bottom [tcl::mathfunc::min {*}[lmap role {DL_A DL_B} {microns [[[dict get $macros $role] getBBox] yMax]}]]
    set spine_top [tcl::mathfunc::max {*}[lmap role {DL_A DL_B} {microns [[[dict get $macros $role] getBBox] yMin]}]]
    set fence_width [expr {$capture_area / $density / ($spine_top - $spine_bottom)}]
    set capture_region [odb::dbRegion_create $block capture_corridor]
    odb::dbBox_create $capture_region [dbu [expr {$corridor_west + $halo}]] [dbu $spine_bottom] \
        [dbu [expr {$corridor_west + $halo + $fence_width}]] [dbu $spine_top]
    set capture_group [odb::dbGroup_create $capture_region capture_corridor]
    foreach inst [dict values $capture_cells] {
        $capture_group addInst $inst
    }
    puts [format "place: capture, %d registers and %d cells of logic, %.0f um2, fenced to %.0f x %.0f um" \
        $capture_registers [expr {[dict size $capture_cells] - $capture_registers}] $capture_area $fence_width \
        [expr {$spine_top - $spine_bottom}]]
    global_placement -timing_driven -routability_driven -density $density
}

# sram neighbours
# The registers that capture an SRAM's read data go to the halo edge in front of their DOUT pins,
# bit for bit, so that the read runs on a short wire and the macro can share a clock tap with
# them. They move after global placement and are legalized with the rest.
set captures [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*)\.(a_|b_)?dout_q\[(\d+)\]} $name -> wrapper port bit]} {
        dict lappend captures $wrapper [list $inst [expr {$port eq "b_" ? "B" : "A"}] $bit]
    }
}
dict for {role macro} [find_macros] {
    set wrapper [regsub {\.u_macro$} [string map {\\ {}} [$macro getName]] {}]
    if {![dict exists $captures $wrapper]} {
        error "place: no capture register found beside $role"
    }
    set box [$macro getBBox]
    set edges [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    foreach capture [dict get $captures $wrapper] {
        lassign $capture inst port bit
        set pin [$macro findITerm "${port}_DOUT\[$bit\]"]
        if {$pin eq "NULL"} {
            error "place: [$inst getName] has no ${port}_DOUT\[$bit\] on $role"
        }
        lassign [$pin getAvgXY] found x y
        lassign [halo_point $edges [microns $x] [microns $y] [expr {$halo + 2.0}]] x y
        $inst setLocation [dbu $x] [dbu $y]
    }
    puts [format "place: %-5s %d capture registers at its DOUT pins" $role [llength [dict get $captures $wrapper]]]
}

# clk_reg registers
# clk_reg's registers stand along the north edge by the reg_* pins. One that global placement draws
# far south, such as the first stage of a synchronizer pulled towards its source in clk, stretches
# clk_reg's small tree and makes the whole domain later. Such a register moves north to the median
# height of its domain.
set domain {}
foreach pin [all_registers -clock clk_reg -edge_triggered -clock_pins] {
    lappend domain [sta::sta_to_db_inst [get_property $pin instance]]
}
set heights [lsort -integer [lmap inst $domain {lindex [$inst getLocation] 1}]]
set median_y [lindex $heights [expr {[llength $heights] / 2}]]
set moved 0
foreach inst $domain {
    lassign [$inst getLocation] x y
    if {$median_y - $y > [dbu $clock_reg_reach]} {
        $inst setLocation $x $median_y
        incr moved
    }
}
puts [format "place: %d of %d clk_reg registers moved north to their domain's median height of %.1f um" $moved \
    [llength $domain] [microns $median_y]]

estimate_parasitics -placement
set_max_transition $repair_max_slew [current_design]
repair_design
global_connect
detailed_placement

# setup repair on the placement, so that the placed figure is one the clock tree stage starts from
estimate_parasitics -placement
set kept_buffers [port_buffers]
set_dont_touch $kept_buffers
repair_timing -setup -setup_margin 0.05
unset_dont_touch $kept_buffers
detailed_placement
check_placement

# the fence binds global placement alone
if {$capture_group ne ""} {
    odb::dbGroup_destroy $capture_group
    odb::dbRegion_destroy $capture_region
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db [stage_path place.odb]
write_def [stage_path place.def]
