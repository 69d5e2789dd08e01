source [file join [file dirname [info script]] common.tcl]

read_db [stage_path pins.odb]

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan_replace crashes once the power grid exists, so the flops are swapped here by odb
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop [$master getName]] || [$master getName] eq $scan_flop} {
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable

    # until the chains are stitched each flop shifts into itself
    foreach pin {Q Q_N} {
        if {[dict exists $connections $pin]} {
            [$scan_inst findITerm SCD] connect [dict get $connections $pin]
            break
        }
    }
    incr swapped
}

set flops 0
foreach inst [$block getInsts] {
    if {[is_flop [[$inst getMaster] getName]]} {
        incr flops
    }
}
puts "scan: $swapped flops swapped to $scan_flop, $flops flops in all"

write_db [stage_path scan_swap.odb]
