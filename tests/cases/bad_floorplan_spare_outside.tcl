# a spare flip-flop of link 1's south band column taken out of the column's group and moved 10 um above the band
set group [$block findGroup south_link1]
if {$group eq "NULL"} {
    error "no south band column of link 1"
}
set moved ""
foreach inst [$group getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        set moved $inst
        break
    }
}
if {$moved eq ""} {
    error "no spare flip-flop in south_link1"
}
set top 0
foreach box [[$block findRegion south_link1] getBoundaries] {
    set top [expr {max($top, [$box yMax])}]
}
$group removeInst $moved
lassign [$moved getLocation] x y
$moved setLocation $x [expr {$top + 10 * $dbu}]
puts "bad copy: [$moved getName] out of south_link1, at y [expr {double($top) / $dbu + 10}] um"
