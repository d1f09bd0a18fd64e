# a register of link 0's south band column handed to the column of link 1
set from [$block findGroup south_link0]
set to [$block findGroup south_link1]
if {$from eq "NULL" || $to eq "NULL"} {
    error "no south band columns of links 0 and 1"
}
set moved ""
foreach inst [$from getInsts] {
    if {[[$inst getMaster] isSequential]} {
        $from removeInst $inst
        $to addInst $inst
        set moved [$inst getName]
        break
    }
}
if {$moved eq ""} {
    error "no register in south_link0"
}
puts "bad copy: $moved now in south_link1"
