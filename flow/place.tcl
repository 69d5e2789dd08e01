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

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db [stage_path place.odb]
write_def [stage_path place.def]
