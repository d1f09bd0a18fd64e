# hold buffers on the paths into the macro inputs of the final layout, counted back from each input pin
read_db $::env(STAGE).odb
set block [ord::get_db_block]

set counted [dict create]
set pins 0
foreach inst [$block getInsts] {
    if {![string match fakeregfile* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [string match *clk [[$iterm getMTerm] getName]]} {
            continue
        }
        incr pins
        set net [$iterm getNet]
        # walk back through buffers to the register or gate that launches the value
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
                break
            }
            if {[string match hold* [$driver getName]]} {
                dict set counted [$driver getName] 1
            }
            set net [[$driver findITerm A] getNet]
        }
    }
}
puts "macro inputs $pins, hold buffers on their paths [dict size $counted]"
