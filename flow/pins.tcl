source [file join [file dirname [info script]] common.tcl]

read_db [stage_path macros.odb]

# pins of the part's interface list
# Every signal pin goes where the list puts it, on its layer and at its size. The supply taps
# come with the power grid. A list that is first derived takes the rules of pins_derive.tcl.
if {$flow_derive} {
    source [file join [file dirname [info script]] pins_derive.tcl]
} else {
    set placed 0
    set channel [open $interface_reference]
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] kind name direction use layer x0 y0 x1 y1
        if {$kind ne "pin" || $use ne "SIGNAL"} {
            continue
        }
        place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        incr placed
    }
    close $channel
    puts "pins: $placed pins placed from [file tail $interface_reference]"
}

write_db [stage_path pins.odb]
