# the macros of the last link moved 30 um west, off the notch
set links [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {fr_tx_valid*}]]
set pattern "${::top_prefix}gen_link\\\[[expr {$links - 1}]\\\].*"
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x - 30 * $dbu}] $y
        $inst setPlacementStatus FIRM
        incr moved
    }
}
if {$moved == 0} {
    error "no macro matches $pattern"
}
puts "bad copy: $moved macros moved west"
