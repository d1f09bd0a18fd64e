# hold repair pads each end of a shared net on its own within one pass, so the six pins behind one write data or
# address net took two cells at the branch (about 70 ps) where the worst pin needed 30 (r28). Ahead of the repairs
# at the tree and on the global routes, these nets are padded once, by their worst pin, one hold cell at a time
# ahead of the branch. A cell is chosen by its delay at FF under a light load, and a net is padded again while its
# worst pin still misses the aim. A hold cell takes about twice its FF delay at SS, so nets with under 100 ps of
# setup at the branch are left to the repair.
proc pad_macro_inputs {aim parasitics} {
    set cell_delays {HB1xp67_ASAP7_75t_R 12 HB2xp67_ASAP7_75t_R 18 HB3xp67_ASAP7_75t_R 25 HB4xp67_ASAP7_75t_R 33}
    set macros [get_cells -quiet -filter "ref_name == fakeregfile_32x46" *]
    if {[llength $macros] == 0} {
        error "macro inputs: no fakeregfile_32x46 instance found"
    }
    set pins [get_pins -of_objects $macros -filter "direction == input && name !~ *clk"]
    set added 0
    set kept [dict create]
    for {set round 0} {$round < 6} {incr round} {
        set nets [dict create]
        foreach pin $pins {
            set end [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
            if {$end eq "" || [get_property $end slack] >= $aim} {
                continue
            }
            set points [get_property $end points]
            set start [get_property [lindex $points 0] pin]
            set load [get_property [lindex $points 1] pin]
            if {[get_property $start direction] ne "output" || [get_property $load direction] ne "input"} {
                set start [get_property [lindex $points 1] pin]
                set load [get_property [lindex $points 2] pin]
            }
            dict lappend nets [get_full_name $start] [list [get_property $end slack] [get_full_name $load] \
                [get_property $load slack_max]]
        }
        if {[dict size $nets] == 0} {
            break
        }
        set padded 0
        dict for {start members} $nets {
            set worst [lindex [lsort -real -index 0 $members] 0 0]
            set setup [lindex [lsort -real -index 2 $members] 0 2]
            if {$setup < 100} {
                dict set kept $start 1
                continue
            }
            set need [expr {$aim - $worst}]
            set cell HB4xp67_ASAP7_75t_R
            foreach {candidate delay} $cell_delays {
                if {$delay >= $need} {
                    set cell $candidate
                    break
                }
            }
            set loads [get_pins [lsort -unique [lmap member $members {lindex $member 1}]]]
            insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins $loads \
                -buffer_name hold -net_name hold_net
            incr added
            incr padded
        }
        estimate_parasitics -$parasitics
        if {$padded == 0} {
            break
        }
    }
    puts "macro inputs: $added hold cells ahead of shared nets, [dict size $kept] nets left to the repair for their setup slack"
}
