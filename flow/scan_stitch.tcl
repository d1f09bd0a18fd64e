set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 0
foreach port [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$port getName]]} {
        incr chain_count
    }
}

# roots of the three functional clocks; link and macro gates belong to the clock that feeds them
source [file join [file dirname [info script]] hierarchy.tcl]
set roots [dict create \
    clk_f clk_f \
    ${::top_prefix}u_clock_divider.u_gate_h.u_icg clk_h \
    ${::top_prefix}u_clock_divider.u_gate_q.u_icg clk_q]

proc clock_domain {net roots} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach port [$net getBTerms] {
            if {[dict exists $roots [$port getName]]} {
                return [dict get $roots [$port getName]]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[dict exists $roots [$inst getName]]} {
            return [dict get $roots [$inst getName]]
        }
        set input ""
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {CLK A}} {
                set input $pin
            }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# scan flip-flops by clock domain, with their placed centres
set members [dict create clk_f {} clk_h {} clk_q {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_domain [[$inst findITerm CLK] getNet] $roots]
    if {$domain eq ""} {
        error "scan flip-flop [$inst getName] has no functional clock"
    }
    set box [$inst getBBox]
    dict lappend members $domain [list $inst \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# sixteen chains of equal length over the domains in turn, so that the shift time is that of the mean chain; a
# chain that passes from one clock tree to the next gets a lock-up latch there
set order {}
foreach domain {clk_f clk_h clk_q} {
    foreach entry [lsort -integer -index 1 [dict get $members $domain]] {
        lappend order [list $domain {*}$entry]
    }
}
set total [llength $order]
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
    set first [expr {$index * $total / $chain_count}]
    set last [expr {($index + 1) * $total / $chain_count - 1}]
    set segments {}
    foreach entry [lrange $order $first $last] {
        dict lappend segments [lindex $entry 0] [lrange $entry 1 end]
    }

    # each segment runs up the west half of its strip and down the east half
    set chain {}
    dict for {domain group} $segments {
        set half [expr {[llength $group] / 2}]
        set west [lsort -integer -index 2 [lrange $group 0 [expr {$half - 1}]]]
        set east [lsort -integer -decreasing -index 2 [lrange $group $half end]]
        lappend chain [list $domain [lmap entry [concat $west $east] {lindex $entry 0}]]
    }
    lappend chains $chain
}

# a buffer at each scan port, placed at the pin
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
proc port_buffer {block master port_name role} {
    set port [$block findBTerm $port_name]
    set box [$port getBBox]
    set name [string trimright "scan_${role}_buffer_[regsub -all {[^0-9]} $port_name {}]" _]
    set inst [odb::dbInst_create $block $master $name]
    # west of the pin, clear of the notch; legalization finds the row
    $inst setLocation [expr {[$box xMin] - 2 * [$block getDbUnitsPerMicron]}] [$box yMin]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {block name} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    return $net
}

# scan_en gets its own port buffer, which the enable tree of the later repairs starts from; the port is held
# by case analysis in the functional mode, so the flow's port buffering passes it by
set enable_port [$block findBTerm scan_en]
set enable_input [$enable_port getNet]
set enable_buffer [port_buffer $block [$db findMaster BUFx4_ASAP7_75t_L] scan_en enable]
set enable_net [new_net $block scan_enable]
foreach pin [$enable_input getITerms] {
    $pin disconnect
    $pin connect $enable_net
}
[$enable_buffer findITerm A] connect $enable_input
[$enable_buffer findITerm Y] connect $enable_net
$enable_buffer setDoNotTouch 1

# lock-up latch: transparent while the launching tree's clock is low, so the next tree captures the value of
# the cycle before whatever the skew between the trees
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
proc lockup_latch {block master name last} {
    set inst [odb::dbInst_create $block $master $name]
    set box [$last getBBox]
    $inst setLocation [$box xMax] [$box yMin]
    $inst setPlacementStatus PLACED
    [$inst findITerm CLK] connect [[$last findITerm CLK] getNet]
    [$inst findITerm D] connect [[$last findITerm QN] getNet]
    return $inst
}

set record [open $::env(RESULTS_DIR)/scan_chains_placed.txt w]
puts $record "# scan chains stitched after global placement by flow/scan_stitch.tcl"
puts $record "# chain N DOMAINS SCAN_IN SCAN_OUT LENGTH INVERTED, then the cells in shift order from scan_in;"
puts $record "# each flip-flop passes QN on, so scan_out is scan_in inverted when the length is odd, and a lock-up"
puts $record "# latch between two clock trees passes its input on unchanged"
set index 0
foreach chain $chains {
    set in_name "scan_in\[$index\]"
    set out_name "scan_out\[$index\]"

    # scan_in port through its buffer to the first cell
    set in_port [$block findBTerm $in_name]
    set in_buffer [port_buffer $block $buffer_master $in_name in]
    [$in_buffer findITerm A] connect [$in_port getNet]
    set previous [new_net $block "scan_chain_${index}_in"]
    [$in_buffer findITerm Y] connect $previous
    $in_buffer setDoNotTouch 1

    set cells {}
    set domains {}
    foreach segment $chain {
        lassign $segment domain segment_cells
        if {[llength $cells]} {
            set latch [lockup_latch $block $latch_master "scan_lockup_${index}_[llength $cells]" [lindex $cells end]]
            set previous [new_net $block "scan_chain_${index}_lockup_[llength $cells]"]
            [$latch findITerm Q] connect $previous
            $latch setDoNotTouch 1
            lappend cells $latch
        }
        lappend domains $domain
        foreach inst $segment_cells {
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [new_net $block "scan_chain_${index}_[$inst getId]"]
            }
            set previous [$output getNet]
            lappend cells $inst
        }
    }

    # the tie cell on scan_out, with any buffer after it, gives way to a buffer from the last cell
    set out_port [$block findBTerm $out_name]
    set out_net [$out_port getNet]
    foreach pin [$out_net getITerms] {
        set driver [$pin getInst]
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
            set tie_net [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            if {[llength [$tie_net getITerms]] == 1} {
                set driver [[lindex [$tie_net getITerms] 0] getInst]
                set master [[$driver getMaster] getName]
            }
        }
        if {![string match TIE* $master]} {
            error "$out_name is driven by [$driver getName], not a tie cell"
        }
        odb::dbInst_destroy $driver
    }
    set out_buffer [port_buffer $block $buffer_master $out_name out]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net
    $out_buffer setDoNotTouch 1

    set length [llength [lsearch -all -not -glob [lmap inst $cells {$inst getName}] scan_lockup_*]]
    puts $record "chain $index [join $domains +] $in_name $out_name $length [expr {$length % 2}]"
    foreach inst $cells {
        puts $record [string map {\\ {}} [$inst getName]]
    }
    puts "scan chain $index: [join $domains +], $length flip-flops"
    incr index
}
close $record

global_connect

if {$index != $chain_count} {
    error "$index chains stitched for $chain_count scan ports"
}

source [file join [file dirname [info script]] spare_cells.tcl]
