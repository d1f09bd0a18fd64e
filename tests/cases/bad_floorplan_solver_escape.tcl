# every solver register moved from its region at three links to the west edge of the core, at mid height
if {[$block findRegion solver] eq "NULL"} {
    error "no solver region in [$block getName]"
}
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set x [expr {round([$die xMax] * 0.02)}]
set y [expr {round([$die yMax] * 0.5 / $row_height) * $row_height}]
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match ${::top_prefix}u_bm_solver.* [$inst getName]]} {
        $inst setLocation $x $y
        incr moved
    }
}
if {$moved == 0} {
    error "no solver register below '$::top_prefix'"
}
puts "bad copy: $moved solver registers moved to x $x y $y"
