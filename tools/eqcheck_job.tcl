# placed netlist for the equivalence check: scan outputs removed, and no cells without signal pins
read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# damaged copy for the check that has to fail
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    source $::env(CASE)
}

foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals [lsearch -all -not -inline -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {^(POWER|GROUND)$}]
    if {![llength $signals]} {
        dict set physical [$master getName] 1
    }
}
write_verilog -remove_cells [dict keys $physical] $::env(NETLIST)
