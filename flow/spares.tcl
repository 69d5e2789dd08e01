source [file join [file dirname [info script]] common.tcl]

read_slow_libs
read_db [stage_path place.odb]

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_width [microns [expr {[$core xMax] - [$core xMin]}]]
set core_height [microns [expr {[$core yMax] - [$core yMin]}]]

# one group in the middle of each square of the grid
set spare_masters [list flop $scan_flop mux sg13g2_mux2_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1 \
    inverter sg13g2_inv_1]
set tie_master [$db findMaster sg13g2_tielo]
set columns [expr {int(ceil($core_width / $spare_pitch))}]
set rows [expr {int(ceil($core_height / $spare_pitch))}]
set column_pitch [expr {$core_width / $columns}]
set row_pitch [expr {$core_height / $rows}]
puts [format "spares: %d x %d groups at %.1f x %.1f um" $columns $rows $column_pitch $row_pitch]

for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set prefix "spare_${column}_${row}"
        set x [expr {$core_x0 + ($column + 0.5) * $column_pitch}]
        set y [expr {$core_y0 + ($row + 0.5) * $row_pitch}]
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
        set low [odb::dbNet_create $block ${prefix}_low]
        [$tie findITerm L_LO] connect $low
        $tie setLocation [dbu $x] [dbu $y]
        $tie setPlacementStatus PLACED
        set offset 2.0
        foreach {role master_name} $spare_masters {
            set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$role]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            $inst setLocation [dbu [expr {$x + $offset}]] [dbu $y]
            $inst setPlacementStatus PLACED
            set offset [expr {$offset + [microns [[$inst getMaster] getWidth]]}]
        }
    }
}

global_connect
detailed_placement
check_placement

# a dont_touch flop stops the clock tree builder, so the spare flops stay free
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![is_flop [[$inst getMaster] getName]]} {
        set_dont_touch [$inst getName]
    }
}

write_db [stage_path spares.odb]
write_def [stage_path spares.def]
