source [file join [file dirname [info script]] common.tcl]

read_kit_lefs
read_verilog $::env(NETLIST)
link_design vychegda_rpt

set block [ord::get_db_block]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set synth_area [cell_area]

if {$flow_derive} {
    # outline from measured area: the die holds the aspect ratio, and its height solves
    # (aspect * H - 2 * margin_x) * (H - 2 * margin_y) = core area; the core is then rounded to
    # the nearest whole rows and sites
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $site_name]
        if {$site ne "NULL"} {
            break
        }
    }
    set site_width [microns [$site getWidth]]
    set row_height [microns [$site getHeight]]
    set core_area [expr {($synth_area + $macro_area) / $derive_utilization}]
    set a $derive_aspect_ratio
    set b [expr {-(2.0 * $core_margin_x + 2.0 * $a * $core_margin_y)}]
    set c [expr {4.0 * $core_margin_x * $core_margin_y - $core_area}]
    set die_goal [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
    set rows [expr {($die_goal - 2 * $core_margin_y) / $row_height}]
    set core_height [expr {$row_height * round($rows)}]
    set die_height [expr {$core_height + 2 * $core_margin_y}]
    set core_width [expr {$site_width * round(($a * $die_height - 2 * $core_margin_x) / $site_width)}]
    set die_width [expr {$core_width + 2 * $core_margin_x}]
    puts [format "floorplan: derived at %.0f%% and %.2f:1, core area %.0f um2, %.2f rows before rounding" \
        [expr {100.0 * $derive_utilization}] $a $core_area $rows]
} else {
    # outline of the part's interface list
    set die_width ""
    set channel [open $interface_reference]
    while {[gets $channel line] >= 0} {
        if {[lindex $line 0] eq "die"} {
            lassign [lrange $line 3 4] die_width die_height
        }
    }
    close $channel
    if {$die_width eq ""} {
        error "no die line in $interface_reference"
    }
    set core_width [expr {$die_width - 2 * $core_margin_x}]
    set core_height [expr {$die_height - 2 * $core_margin_y}]
}
puts [format "floorplan: cells %.0f um2 (flops at scan size), macros %.0f um2" $synth_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um (%.4f:1, %.0f um2), utilization %.1f%%" \
    $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}] \
    [expr {100.0 * ($synth_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

write_db [stage_path floorplan.odb]
