# at three links, the macros of the link before the last moved 20 um east, into the solver's region
if {[$block findRegion solver] eq "NULL"} {
    error "no solver region in [$block getName]"
}
set links [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {fr_tx_valid*}]]
set pattern "${::top_prefix}gen_link\\\[[expr {$links - 2}]\\\].*"
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 20 * $dbu}] $y
        $inst setPlacementStatus FIRM
        incr moved
    }
}
if {$moved == 0} {
    error "no macro matches $pattern"
}
puts "bad copy: $moved macros moved east"
