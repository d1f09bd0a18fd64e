# one buffer macro turned by 90 degrees where it stands
set turned ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus FIRM
        set turned [$inst getName]
        break
    }
}
if {$turned eq ""} {
    error "no macro to turn"
}
puts "bad copy: $turned turned to R90"
