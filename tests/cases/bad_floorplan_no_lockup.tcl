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
# the stitching names its latches at the top, so they are matched at either level with or without the prefix
set latches 0
set bypassed 0
foreach latch [$block getInsts] {
    if {![string match scan_lockup_* [$latch getName]] && ![string match ${::top_prefix}scan_lockup_* [$latch getName]]} {
        continue
    }
    incr latches
    set input_net [[$latch findITerm D] getNet]
    foreach pin [scan_inputs_after [[$latch findITerm Q] getNet]] {
        $pin disconnect
        $pin connect $input_net
        incr bypassed
    }
}
if {$latches == 0 || $bypassed == 0} {
    error "no lock-up latch bypassed: $latches latches, $bypassed scan inputs moved"
}
puts "bad copy: $bypassed scan inputs moved ahead of $latches lock-up latches"
