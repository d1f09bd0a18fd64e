# the tails of chains 0 and 1 change places after flip-flop 100 of chain 0 and flip-flop 400 of chain 1, so
# every flip-flop stays on a chain of its clock but the two lengths move far from the mean
proc scan_sink {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [scan_sink [[$inst findITerm Y] getNet]]
        }
    }
    error "no scan input on [$net getName]"
}
proc flop_at {port position} {
    set sink [scan_sink [[$::block findBTerm $port] getNet]]
    for {set step 0} {$step < $position} {incr step} {
        set sink [scan_sink [[[$sink getInst] findITerm QN] getNet]]
    }
    return [$sink getInst]
}
set first [flop_at {scan_in[0]} 100]
set second [flop_at {scan_in[1]} 400]
set first_next [scan_sink [[$first findITerm QN] getNet]]
set second_next [scan_sink [[$second findITerm QN] getNet]]
$first_next disconnect
$second_next disconnect
$first_next connect [[$second findITerm QN] getNet]
$second_next connect [[$first findITerm QN] getNet]
