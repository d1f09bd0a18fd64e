# one transmit output flip-flop takes the scan chain on its data pin, as a stitch that lands on D instead of SI
set damaged ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] &&
        [string match {*u_tx_pma_gearbox.pma_tx_data*} [$inst getName]]} {
        set chain [[$inst findITerm SI] getNet]
        [$inst findITerm D] disconnect
        [$inst findITerm D] connect $chain
        set damaged [$inst getName]
        puts "damaged: $damaged takes [$chain getName] on D"
        break
    }
}
if {$damaged eq ""} {
    error "no scan flip-flop of the transmit output found to damage"
}
