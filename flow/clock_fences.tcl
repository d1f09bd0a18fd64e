# tree cells whose every load lies in one fence join its group and stand among their loads. The tree builder's
# cells join no group, so legalizing put them on the fence's edge, up to 30 um from their loads: the solver's
# held-register gates took two such detours and made the latest clk_f sinks at 345.7 ps (runs/r27_clock_trunk.rst)
set block [ord::get_db_block]
set group_of [dict create]
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        dict set group_of [$inst getName] [$group getName]
    }
}
if {![dict size $group_of]} {
    error "clock_fences.tcl: no fence holds a cell"
}

set joined 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {!([string match clkbuf_* $name] || [string match clkload* $name]) || [dict exists $group_of $name]} {
            continue
        }
        set groups {}
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach pin [[$iterm getNet] getITerms] {
                if {[$pin isOutputSignal]} {
                    continue
                }
                set load [$pin getInst]
                lappend groups [expr {[dict exists $group_of [$load getName]] ? [dict get $group_of [$load getName]] : "-"}]
                lassign [$load getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        set groups [lsort -unique $groups]
        if {[llength $groups] != 1 || $groups eq "-"} {
            continue
        }
        [$block findGroup $groups] addInst $inst
        dict set group_of $name $groups
        set count [llength $xs]
        $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / $count)}] [expr {int([tcl::mathop::+ {*}$ys] / $count)}]
        incr joined
        set changed 1
    }
}
puts "tree cells moved into the fence of their loads: $joined"
detailed_placement
