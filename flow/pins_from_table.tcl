# every signal pin at the position of a pin table (scripts/pin_table.py), before global placement: the 25G grade
# keeps the pin positions of release 2.1's routed DEF, which its LEF (v04) gives to the chip
set table [open $::env(PIN_TABLE)]
set placed {}
while {[gets $table line] >= 0} {
    if {[string match {#*} $line] || $line eq ""} {
        continue
    }
    lassign [split $line \t] name layer x y width height
    if {![llength [get_ports -quiet $name]]} {
        error "pins_from_table: the table's pin $name is no port of the design"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    lappend placed $name
}
close $table
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set missing [lmap port $ports {expr {$port in $placed ? [continue] : $port}}]
if {[llength $missing]} {
    error "pins_from_table: [llength $missing] ports without a row in $::env(PIN_TABLE), among them [lrange $missing 0 4]"
}
puts "pins_from_table: [llength $placed] pins placed from $::env(PIN_TABLE)"
