source [file join [file dirname [info script]] common.tcl]

read_db [stage_path macros.odb]

# pins of release 1.0
# Every signal pin goes where release 1.0 put it, on the layer and at the size it had there. The
# supply taps come with the power grid.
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
puts "pins: $placed pins placed as in release 1.0"

write_db [stage_path pins.odb]
