# scan order after the tree: each chain segment takes its flip-flops leaf net by leaf net of the clock tree, the
# latest leaves first and the earliest last, so that a shift path seldom runs into a flip-flop that is clocked
# later than the one launching it; leaves within the band of arrivals given below count as equal and are taken
# nearest first
set order_band 10.0
set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# entries {key position payload}, taken nearest first from a start position
proc nearest_order {entries start} {
    set ordered {}
    set here $start
    while {[llength $entries]} {
        set best 0
        set best_distance inf
        for {set index 0} {$index < [llength $entries]} {incr index} {
            set gap [distance $here [lindex $entries $index 1]]
            if {$gap < $best_distance} {
                set best $index
                set best_distance $gap
            }
        }
        set entry [lindex $entries $best]
        lappend ordered $entry
        set here [lindex $entry 1]
        set entries [lreplace $entries $best $best]
    }
    return $ordered
}

# chains as the stitch recorded them
set chain_file $::env(RESULTS_DIR)/scan_chains_placed.txt
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set source [open $chain_file]
set header_lines {}
set chains {}
foreach line [split [read $source] \n] {
    if {[string match #* $line]} {
        lappend header_lines $line
    } elseif {[string match "chain *" $line]} {
        lappend chains [list $line {}]
    } elseif {$line ne ""} {
        if {![dict exists $instances $line]} {
            error "scan chain cell $line is not in the design"
        }
        set inst [dict get $instances $line]
        lset chains end 1 [concat [lindex $chains end 1] [list $inst]]
    }
}
close $source

# buffers that the placement's repair put on the scan links go, since the links change; the repairs below buffer
# the new links where they need it
proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return ""
}
set removed_buffers 0
foreach chain $chains {
    foreach inst [concat [lindex $chain 1] [list [$block findInst "scan_out_buffer_[lindex [lindex $chain 0] 1]"]]] {
        set input [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : ([string match BUF* [[$inst getMaster] getName]] ? "A" : "SI")}]
        set pin [$inst findITerm $input]
        set net [$pin getNet]
        set driver [net_driver $net]
        set dropped {}
        while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && ![$driver isDoNotTouch]} {
            lappend dropped $driver
            set net [[$driver findITerm A] getNet]
            set driver [net_driver $net]
        }
        if {[llength $dropped]} {
            set free [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $pin disconnect
            $pin connect $net
            $inst setDoNotTouch $free
        }
        foreach buffer $dropped {
            set output [[$buffer findITerm Y] getNet]
            if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $output
                incr removed_buffers
            }
        }
    }
}
puts "scan order: $removed_buffers buffers taken off the scan links"

set reordered {}
set changed_links 0
foreach chain $chains {
    lassign $chain chain_line cells

    # segments between the lock-up latches
    set segments {{}}
    foreach inst $cells {
        if {[string match DLL* [[$inst getMaster] getName]]} {
            lappend segments [list $inst]
            lappend segments {}
        } else {
            lset segments end [concat [lindex $segments end] [list $inst]]
        }
    }

    set new_cells {}
    for {set index 0} {$index < [llength $segments]} {incr index 2} {
        set segment [lindex $segments $index]
        set latch [expr {$index + 1 < [llength $segments] ? [lindex $segments $index+1 0] : ""}]
        set first [lindex $segment 0]
        set last [lindex $segment end]
        set entry_net [[$first findITerm SI] getNet]
        set exit_net [[$last findITerm QN] getNet]

        # the pin that takes the chain on: the latch, or the scan_out buffer
        set exit_pin ""
        foreach pin [$exit_net getITerms] {
            set name [[$pin getInst] getName]
            if {($latch ne "" && $pin eq [$latch findITerm D]) || ($latch eq "" && [string match scan_out_buffer* $name])} {
                set exit_pin $pin
            }
        }
        if {$exit_pin eq ""} {
            error "chain segment ending at [$last getName] has no next cell"
        }
        set start {0 0}
        foreach pin [$entry_net getITerms] {
            if {[$pin isOutputSignal]} {
                set start [centre [$pin getInst]]
            }
        }

        # leaves of the tree with the latest clock arrival of their flip-flops
        set leaves [dict create]
        foreach inst $segment {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            set arrival [get_property [sta::find_pin [$inst getName]/CLK] arrival_max_rise]
            dict lappend leaves $leaf [list $inst $arrival]
        }
        set leaf_entries {}
        dict for {leaf members} $leaves {
            set latest [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
            set x 0
            set y 0
            foreach member $members {
                lassign [centre [lindex $member 0]] cx cy
                set x [expr {$x + $cx}]
                set y [expr {$y + $cy}]
            }
            set count [llength $members]
            lappend leaf_entries [list $leaf [list [expr {$x / $count}] [expr {$y / $count}]] \
                [list $latest [lmap member $members {lindex $member 0}]]]
        }

        # bands of arrival from the latest down, each band nearest first
        set bands {}
        set top ""
        foreach entry [lsort -real -decreasing -index {2 0} $leaf_entries] {
            set arrival [lindex $entry 2 0]
            if {$top eq "" || $arrival < $top - $order_band} {
                set top $arrival
                lappend bands {}
            }
            lset bands end [concat [lindex $bands end] [list $entry]]
        }
        set order {}
        set here $start
        foreach band $bands {
            foreach entry [nearest_order $band $here] {
                set flops [lmap inst [lindex $entry 2 1] {list [$inst getName] [centre $inst] $inst}]
                foreach flop [nearest_order $flops $here] {
                    lappend order [lindex $flop 2]
                    set here [lindex $flop 1]
                }
            }
        }

        # stitch the segment again in the new order
        set previous $entry_net
        for {set position 0} {$position < [llength $order]} {incr position} {
            set inst [lindex $order $position]
            if {$inst ne [lindex $segment $position]} {
                incr changed_links
            }
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        # the latch or port buffer is kept from repairs, so it is freed for the new wiring alone; the latch takes
        # the clock leaf of the flip-flop that now launches into it
        set next_cell [$exit_pin getInst]
        $next_cell setDoNotTouch 0
        $exit_pin disconnect
        $exit_pin connect $previous
        if {$latch ne ""} {
            set latch_clock [$latch findITerm CLK]
            $latch_clock disconnect
            $latch_clock connect [[[lindex $order end] findITerm CLK] getNet]
            lappend order $latch
        }
        $next_cell setDoNotTouch 1
        set new_cells [concat $new_cells $order]
    }
    lappend reordered [list $chain_line $new_cells]
}

set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach line $header_lines {
    puts $record $line
}
puts $record "# reordered after the clock tree by flow/scan_order.tcl: leaves of the tree from the latest to the earliest"
foreach chain $reordered {
    lassign $chain chain_line cells
    puts $record $chain_line
    foreach inst $cells {
        puts $record [string map {\\ {}} [$inst getName]]
    }
}
close $record
puts "scan order: $changed_links positions changed"
