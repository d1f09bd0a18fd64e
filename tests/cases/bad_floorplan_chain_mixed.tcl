# scan_in[0] through a clk_f flip-flop and a clk_h flip-flop to scan_out[0]
proc flop_of {pattern} {
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] findMTerm SI] ne "NULL"} {
            return $inst
        }
    }
    error "no scan flip-flop matches $pattern"
}
set first [flop_of *u_bm_solver*]
set second [flop_of *u_tx_ingress*]
set in [$block findBTerm {scan_in[0]}]
if {[$in getNet] eq "NULL"} {
    $in connect [odb::dbNet_create $block chain_in_0]
}
[$first findITerm SI] connect [$in getNet]
[$second findITerm SI] connect [[$first findITerm QN] getNet]
set out [$block findBTerm {scan_out[0]}]
set tie [$out getNet]
$out disconnect
$out connect [[$second findITerm QN] getNet]
