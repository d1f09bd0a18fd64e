set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set threshold_libs {
    SEQ_%s_%s_nldm_220123.lib
    INVBUF_%s_%s_nldm_220122.lib.gz
    SIMPLE_%s_%s_nldm_211120.lib.gz
    AO_%s_%s_nldm_211120.lib.gz
    OA_%s_%s_nldm_211120.lib.gz
}

# a failed run leaves no report behind, so that an old one is not read as this run's
file delete -force $::env(REPORT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
foreach vt {LVT RVT SLVT} {
    foreach pattern $threshold_libs {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $pattern $vt $corner]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# nominal delays without the timing derates, as in the clock report
unset_timing_derate

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
    string map {\\ ""} $name
}

proc center {box} {
    global dbu
    list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc arrival {pin} {
    set sta_pin [sta::find_pin $pin]
    if {$sta_pin eq "NULL" || $sta_pin eq ""} {
        error "clock segments: the timer has no pin [plain $pin]"
    }
    set value [get_property $sta_pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        error "clock segments: no clock arrival at [plain $pin]"
    }
    return $value
}

proc slew {pin} {
    set value [get_property [sta::find_pin $pin] slew_max_rise]
    if {$value eq "" || $value eq "INF"} {
        error "clock segments: no clock slew at [plain $pin]"
    }
    return $value
}

proc stats {values} {
    if {![llength $values]} {
        error "clock segments: statistics of an empty group"
    }
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [lindex $sorted end]
}

# clock pin
set port [$block findBTerm clk_f]
if {$port eq "NULL"} {
    error "clock segments: the layout has no clk_f pin"
}
set port_xy [center [[lindex [$port getBPins] 0] getBBox]]
set port_net [$port getNet]
if {$port_net eq "NULL"} {
    error "clock segments: clk_f drives no net"
}

# walk the tree from the pin: buffers, inverters and clock gates pass the clock on through their clock input;
# every other load must be a register, latch or macro clock pin
set cells [dict create]
set sinks [dict create]
set clock_nets {}
set idle_cells {}
set clock_ports {}
set queue [list [list $port_net PIN]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parent
    set loads 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] ne "clk_f"} {
            lappend clock_ports [$bterm getName]
            incr loads
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    # a tree cell left with no load has no route either; it is listed in the report
    if {!$loads} {
        lappend idle_cells $parent
        continue
    }
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [$inst getMaster]
        set master_name [$master getName]
        set terminal [[$iterm getMTerm] getName]
        set xy [center [$iterm getBBox]]
        if {[regexp {^(BUF|INV|ICG)} $master_name] && $terminal in {A CLK}} {
            set output ""
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set output $other
                }
            }
            if {$output eq ""} {
                error "clock segments: [plain $name] ($master_name) on the clock tree drives nothing"
            }
            set out_pin $name/[[$output getMTerm] getName]
            dict set cells $name [dict create master [regsub {_ASAP7_75t} $master_name ""] parent $parent \
                xy $xy in_pin $name/$terminal out_pin $out_pin \
                in [arrival $name/$terminal] out [arrival $out_pin] slew [slew $name/$terminal]]
            lappend queue [list [$output getNet] $name]
        } elseif {$terminal in {CLK rclk wclk}} {
            dict set sinks $name/$terminal [dict create master [regsub {_ASAP7_75t} $master_name ""] \
                parent $parent xy $xy macro [expr {[$master getType] eq "BLOCK"}] \
                at [arrival $name/$terminal] slew [slew $name/$terminal]]
        } else {
            error "clock segments: unexpected load [plain $name]/$terminal ($master_name) on clock net [plain [$net getName]]"
        }
    }
}
if {![dict size $sinks]} {
    error "clock segments: clk_f reaches no sink"
}

# path from the pin down to a cell, as a list of tree cells
proc path_to {parent} {
    global cells
    set path {}
    while {$parent ne "PIN"} {
        set path [linsert $path 0 $parent]
        set parent [dict get $cells $parent parent]
    }
    return $path
}

# wire and cell delay along a path that starts at a given arrival, up to the arrival at its end pin
proc split_delay {path start end_arrival} {
    global cells
    set wire 0.0
    set cell 0.0
    set previous $start
    foreach name $path {
        set wire [expr {$wire + [dict get $cells $name in] - $previous}]
        set cell [expr {$cell + [dict get $cells $name out] - [dict get $cells $name in]}]
        set previous [dict get $cells $name out]
    }
    set wire [expr {$wire + $end_arrival - $previous}]
    list $wire $cell
}

proc masters {path} {
    global cells
    set names {}
    foreach name $path {
        lappend names [dict get $cells $name master]
    }
    return $names
}

proc is_gate {name} {
    global cells
    string match ICG* [dict get $cells $name master]
}

proc nearest_gate {path} {
    foreach name [lreverse $path] {
        if {[is_gate $name]} {
            return $name
        }
    }
    return PIN
}

proc unit_of {name} {
    set name [plain $name]
    if {[regexp {gen_link\[([0-9]+)\]} $name -> link]} {
        return link$link
    }
    foreach {pattern unit} {*u_bm_solver.* solver *u_clock_divider.* divider} {
        if {[string match $pattern $name]} {
            return $unit
        }
    }
    return other
}

# clock of every sink, its path and its group
set groups [dict create]
set gate_sinks [dict create]
foreach pin [dict keys $sinks] {
    set clocks [lsort [lmap clock [get_property [sta::find_pin $pin] clocks] {get_name $clock}]]
    if {![llength $clocks]} {
        error "clock segments: sink [plain $pin] has no clock"
    }
    set path [path_to [dict get $sinks $pin parent]]
    dict set sinks $pin clock [join $clocks ,]
    dict set sinks $pin path $path
    set kind [expr {[dict get $sinks $pin macro] ? "macro" : "register"}]
    dict lappend groups [list [unit_of $pin] [join $clocks ,] $kind] $pin
    dict lappend gate_sinks [nearest_gate $path] $pin
}

# gates that the reading needs: a lookup that matches nothing stops here
set gates {}
foreach name [lsort [dict keys $cells]] {
    if {[is_gate $name]} {
        lappend gates $name
    }
}
proc find_gates {pattern} {
    global gates
    set found [lsearch -all -inline -glob [lmap name $gates {plain $name}] $pattern]
    if {![llength $found]} {
        error "clock segments: no clock gate on the tree matches $pattern"
    }
    return $found
}
find_gates *u_clock_divider.u_gate_h.u_icg
find_gates *u_clock_divider.u_gate_q.u_icg
find_gates *u_bm_solver.u_array_gate.u_icg
set links {}
foreach key [dict keys $groups] {
    if {[regexp {^link([0-9]+)$} [lindex $key 0] -> link]} {
        lappend links $link
    }
}
set links [lsort -integer -unique $links]
if {![llength $links]} {
    error "clock segments: no sink below gen_link\[N\]"
}
foreach link $links {
    find_gates "*gen_link\\\[$link\\\].u_gate_f.u_icg"
}

# every macro clock pin is a sink of the tree
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    incr macros
    foreach terminal {rclk wclk} {
        if {![dict exists $sinks [$inst getName]/$terminal]} {
            error "clock segments: macro clock pin [plain [$inst getName]]/$terminal is not on the clk_f tree"
        }
    }
}
if {!$macros} {
    error "clock segments: the layout has no macro"
}

set lines {}
proc line {args} {
    global lines
    lappend lines [format {*}$args]
}

line "# clk_f tree by segment at %s without derates: arrivals from the clk_f pin in ps, distances in um (x + y)" $corner
line "# layout %s" [$block getName]
line "clk_f pin at %.1f %.1f, %d tree cells, %d sinks (%d macro clock pins of %d macros), links %s" \
    {*}$port_xy [dict size $cells] [dict size $sinks] [expr {2 * $macros}] $macros [join $links " "]
line "clock outputs on the tree: %s" [expr {[llength $clock_ports] ? [join [lsort $clock_ports] " "] : "none"}]
line "tree cells that drive nothing: %s" [expr {[llength $idle_cells] ? [join [lmap name $idle_cells {plain $name}] " "] : "none"}]

# tree cells
set tally [dict create]
set leaves [dict create]
dict for {pin sink} $sinks {
    dict lappend leaves [dict get $sink parent] $pin
}
dict for {name cell} $cells {
    dict incr tally [dict get $cell master]
}
line ""
line "## tree cells by size"
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $tally] {
    line "%-14s %4d" $master $count
}

# leaves
set fanouts {}
set leaf_delays {}
foreach leaf [dict keys $leaves] {
    if {$leaf eq "PIN"} {
        error "clock segments: the clk_f pin drives a sink without a buffer"
    }
    lappend fanouts [llength [dict get $leaves $leaf]]
    lappend leaf_delays [expr {[dict get $cells $leaf out] - [dict get $cells $leaf in]}]
}
line ""
line "## leaves"
line "leaf cells %d, sinks each min %.0f mean %.1f max %.0f, cell delay min %.1f mean %.1f max %.1f" \
    [dict size $leaves] {*}[stats $fanouts] {*}[stats $leaf_delays]

# clock wire by layer, from the routes of the final layout
set layer_length [dict create]
set decoder [odb::dbWireDecoder]
foreach net $clock_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "clock segments: clock net [plain [$net getName]] has no routes"
    }
    $decoder begin $wire
    set layer ""
    set last ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
                || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getLayer] getName]
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {$last ne ""} {
                dict incr layer_length $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        }
    }
}
set total_length [tcl::mathop::+ {*}[dict values $layer_length]]
if {!$total_length} {
    error "clock segments: the clock nets have no routed length"
}
line ""
line "## clock wire by layer"
foreach layer [lsort [dict keys $layer_length]] {
    set length [dict get $layer_length $layer]
    line "%-4s %7.0f um %5.1f%%" $layer [expr {$length / double($dbu)}] [expr {100.0 * $length / $total_length}]
}
line "all  %7.0f um in %d nets" [expr {$total_length / double($dbu)}] [llength $clock_nets]

# pin to gate
line ""
line "## pin to gate: cells ahead of the gate, then the gate itself"
line "%-58s %-10s %-13s %5s %6s %6s %6s %6s %5s %6s  %s" gate cell x,y distance levels wire cell in gate out "cells ahead"
foreach gate $gates {
    set cell [dict get $cells $gate]
    set ahead [path_to [dict get $cell parent]]
    lassign [split_delay $ahead 0.0 [dict get $cell in]] wire delay
    line "%-58s %-10s %-13s %5.0f %6d %6.1f %6.1f %6.1f %5.1f %6.1f  %s" [plain $gate] [dict get $cell master] \
        [format %.0f,%.0f {*}[dict get $cell xy]] [distance $port_xy [dict get $cell xy]] [llength $ahead] \
        $wire $delay [dict get $cell in] [expr {[dict get $cell out] - [dict get $cell in]}] [dict get $cell out] \
        [join [masters $ahead] " "]
}

# gate to leaves to sinks
line ""
line "## gate to sinks: sinks whose nearest gate it is; levels and sizes below the gate, delays on the latest path"
line "%-58s %-11s %5s %6s %6s %7s %7s %6s %6s %6s %6s %6s  %s" gate clock sinks leaves levels to_leaf to_sink wire cell \
    min mean max "sizes below"
foreach gate [concat PIN $gates] {
    if {![dict exists $gate_sinks $gate]} {
        set fed {}
        foreach other $gates {
            if {$gate in [path_to [dict get $cells $other parent]]} {
                lappend fed [plain $other]
            }
        }
        if {![llength $fed]} {
            error "clock segments: clock gate [plain $gate] reaches neither a sink nor another gate"
        }
        line "%-58s feeds only the gates %s" [plain $gate] [join $fed " "]
        continue
    }
    set gate_xy [expr {$gate eq "PIN" ? $port_xy : [dict get $cells $gate xy]}]
    set arrivals {}
    set depths {}
    set to_leaf 0.0
    set to_sink 0.0
    set below [dict create]
    set gate_leaves [dict create]
    set clocks [dict create]
    set latest ""
    foreach pin [dict get $gate_sinks $gate] {
        set sink [dict get $sinks $pin]
        set path [dict get $sink path]
        set under [lrange $path [expr {[lsearch -exact $path $gate] + 1}] end]
        set leaf [lindex $under end]
        lappend arrivals [dict get $sink at]
        lappend depths [llength $under]
        dict set clocks [dict get $sink clock] 1
        foreach name $under {
            dict set below $name 1
        }
        if {$leaf ne ""} {
            dict set gate_leaves $leaf 1
            set leaf_xy [dict get $cells $leaf xy]
            set to_leaf [expr {max($to_leaf, [distance $gate_xy $leaf_xy])}]
            set to_sink [expr {max($to_sink, [distance $leaf_xy [dict get $sink xy]])}]
        }
        if {$latest eq "" || [dict get $sink at] > [dict get $sinks $latest at]} {
            set latest $pin
        }
    }
    set latest_path [dict get $sinks $latest path]
    set latest_under [lrange $latest_path [expr {[lsearch -exact $latest_path $gate] + 1}] end]
    set start [expr {$gate eq "PIN" ? 0.0 : [dict get $cells $gate out]}]
    set sizes [dict create]
    foreach name [dict keys $below] {
        dict incr sizes [dict get $cells $name master]
    }
    lassign [split_delay $latest_under $start [dict get $sinks $latest at]] wire delay
    lassign [stats $depths] low - high
    line "%-58s %-11s %5d %6d %6s %7.0f %7.0f %6.1f %6.1f %6.1f %6.1f %6.1f  %s" \
        [expr {$gate eq "PIN" ? "clk_f pin (no gate)" : [plain $gate]}] [join [dict keys $clocks] ,] \
        [llength $arrivals] [dict size $gate_leaves] [format %.0f-%.0f $low $high] $to_leaf $to_sink $wire $delay \
        {*}[stats $arrivals] [join [lmap {master count} [lsort -stride 2 $sizes] {format %s:%d $master $count}] " "]
}

# arrivals per link and clock
line ""
line "## arrivals per unit, clock and kind of sink"
line "%-8s %-11s %-8s %5s %6s %6s %6s %8s %8s %6s" unit clock kind sinks min mean max x y levels
foreach key [lsort [dict keys $groups]] {
    set pins [dict get $groups $key]
    set xs [lmap pin $pins {lindex [dict get $sinks $pin xy] 0}]
    set ys [lmap pin $pins {lindex [dict get $sinks $pin xy] 1}]
    set depths [lmap pin $pins {llength [dict get $sinks $pin path]}]
    lassign [stats $xs] x_low - x_high
    lassign [stats $ys] y_low - y_high
    lassign [stats $depths] low - high
    line "%-8s %-11s %-8s %5d %6.1f %6.1f %6.1f %8s %8s %6s" {*}$key [llength $pins] \
        {*}[stats [lmap pin $pins {dict get $sinks $pin at}]] [format %.0f-%.0f $x_low $x_high] \
        [format %.0f-%.0f $y_low $y_high] [format %.0f-%.0f $low $high]
}

# latest sinks
set order [lsort -real -decreasing -index 1 [lmap pin [dict keys $sinks] {list $pin [dict get $sinks $pin at]}]]
line ""
line "## latest sinks"
foreach item [lrange $order 0 11] {
    lassign $item pin at
    line "%6.1f %-11s %6.1f,%-6.1f %s" $at [dict get $sinks $pin clock] {*}[dict get $sinks $pin xy] [plain $pin]
}

# latest path of every clock, stage by stage
foreach clock [lsort [lsearch -all -inline -not [lsort -unique [lmap pin [dict keys $sinks] {dict get $sinks $pin clock}]] *,*]] {
    set latest ""
    foreach item $order {
        if {[dict get $sinks [lindex $item 0] clock] eq $clock} {
            set latest [lindex $item 0]
            break
        }
    }
    set sink [dict get $sinks $latest]
    line ""
    line "## latest path of %s: %s at %.1f" $clock [plain $latest] [dict get $sink at]
    line "%-58s %-10s %-13s %5s %6s %6s %6s %6s" cell size x,y step wire cell out slew
    set previous_xy $port_xy
    set previous 0.0
    set travelled 0.0
    foreach name [dict get $sink path] {
        set cell [dict get $cells $name]
        line "%-58s %-10s %-13s %5.0f %6.1f %6.1f %6.1f %6.1f" [plain $name] [dict get $cell master] \
            [format %.0f,%.0f {*}[dict get $cell xy]] [distance $previous_xy [dict get $cell xy]] \
            [expr {[dict get $cell in] - $previous}] [expr {[dict get $cell out] - [dict get $cell in]}] \
            [dict get $cell out] [dict get $cell slew]
        set travelled [expr {$travelled + [distance $previous_xy [dict get $cell xy]]}]
        set previous_xy [dict get $cell xy]
        set previous [dict get $cell out]
    }
    lassign [split_delay [dict get $sink path] 0.0 [dict get $sink at]] wire delay
    line "%-58s %-10s %-13s %5.0f %6.1f %6s %6.1f %6.1f" sink [dict get $sink master] \
        [format %.0f,%.0f {*}[dict get $sink xy]] [distance $previous_xy [dict get $sink xy]] \
        [expr {[dict get $sink at] - $previous}] "" [dict get $sink at] [dict get $sink slew]
    set travelled [expr {$travelled + [distance $previous_xy [dict get $sink xy]]}]
    line "stages %d, cells %.1f ps (%.0f%%), wires %.1f ps, %.0f um along the tree for %.0f um from the pin" \
        [llength [dict get $sink path]] $delay [expr {100.0 * $delay / [dict get $sink at]}] $wire $travelled \
        [distance $port_xy [dict get $sink xy]]
}

set report [open $::env(REPORT) w]
puts $report [join $lines "\n"]
close $report
puts "clock segments: [dict size $sinks] sinks, [llength $gates] gates, report $::env(REPORT)"
