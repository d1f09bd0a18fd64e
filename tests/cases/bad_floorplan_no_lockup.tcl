# the first flip-flop after each lock-up latch takes its scan input from the latch's input, so the chain passes
# from one clock tree to the next without a latch
proc scan_inputs_after {net} {
    set pins {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[[$pin getMTerm] getName] eq "SI"} {
            lappend pins $pin
        } elseif {[$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend pins {*}[scan_inputs_after [[$inst findITerm Y] getNet]]
        }
    }
    return $pins
}
foreach latch [$block getInsts] {
    if {![string match scan_lockup_* [$latch getName]]} {
        continue
    }
    set input_net [[$latch findITerm D] getNet]
    foreach pin [scan_inputs_after [[$latch findITerm Q] getNet]] {
        $pin disconnect
        $pin connect $input_net
    }
}
