# one buffer macro renamed out of its link's hierarchy, as a changed wrapper would leave it
set renamed ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set renamed [$inst getName]
        $inst rename ${::top_prefix}spare_macro
        break
    }
}
if {$renamed eq ""} {
    error "no macro to rename"
}
puts "bad copy: $renamed is now ${::top_prefix}spare_macro"
