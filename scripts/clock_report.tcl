# insertion delay and skew per clock, and launch-to-capture skew per clock pair, at one corner
# inputs by environment: DEF, SPEF, SDC, CORNER (SS or FF), REPORT

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set threshold_libs {
    SEQ_%s_%s_nldm_220123.lib
    INVBUF_%s_%s_nldm_220122.lib.gz
    SIMPLE_%s_%s_nldm_211120.lib.gz
    AO_%s_%s_nldm_211120.lib.gz
    OA_%s_%s_nldm_211120.lib.gz
}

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

# skew and insertion are judged on nominal delays, without the timing derates
unset_timing_derate

set report [open $::env(REPORT) w]
puts $report "# clock report at $corner without derates: latency from the clk_f port, in ps"
puts $report "# clock sinks min_ps max_ps skew_ps"

# sinks of each clock: register and macro clock pins, latest arrival of the rising edge
set sinks [dict create]
foreach clock {clk_f clk_h clk_q} {
    dict set sinks $clock {}
}
foreach pin [get_pins -hierarchical */CLK] {
    lappend clock_pins $pin
}
set macro_pins [concat [get_pins -quiet -hierarchical */rclk] [get_pins -quiet -hierarchical */wclk]]
foreach pin $macro_pins {
    lappend clock_pins $pin
}

set failures 0
set latencies [dict create]
set macro_clocked 0
foreach pin $clock_pins {
    set instance [get_cells -of_objects $pin]
    set master [get_property $instance ref_name]
    # clock gates are on the tree, not its sinks
    if {[string match ICG* $master]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        continue
    }
    if {$pin in $macro_pins} {
        incr macro_clocked
    }
    foreach clock $clocks {
        set name [get_name $clock]
        if {![dict exists $sinks $name]} {
            continue
        }
        # the ideal edge of a divided clock at time zero, so what is left is the network delay
        dict lappend latencies $name [expr {$arrival}]
    }
}

# the specification's limits; SKEW_LIMIT_PS can tighten the skew limit to see the check fail
set insertion_limit [dict create clk_f 350.0 clk_h 420.0 clk_q 420.0]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 80.0}]
set failures 0

proc verdict {ok} {
    global failures
    if {!$ok} {
        incr failures
        return "FAIL"
    }
    return "pass"
}

# every macro has a read and a write clock pin, and each must be a clocked sink
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        incr macros
    }
}
set ok [expr {$macros > 0 && [llength $macro_pins] == 2 * $macros && $macro_clocked == [llength $macro_pins]}]
puts $report [format "%s macro clock pins %d of %d macros, %d with a clock arrival" [verdict $ok] \
    [llength $macro_pins] $macros $macro_clocked]

foreach clock {clk_f clk_h clk_q} {
    if {![dict exists $latencies $clock]} {
        incr failures
        puts $report "FAIL clock $clock has no sinks"
        continue
    }
    set sorted [lsort -real [dict get $latencies $clock]]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set skew [expr {$high - $low}]
    set ok [expr {$high <= [dict get $insertion_limit $clock] && $skew <= $skew_limit}]
    puts $report [format "%s clock %s sinks %d min %.1f max %.1f skew %.1f (limits %.0f and %.0f)" [verdict $ok] \
        $clock [llength $sorted] $low $high $skew [dict get $insertion_limit $clock] $skew_limit]
}

# crossings: capture minus launch clock network delay, read from the timer's path reports
proc pair_skew {from to count} {
    set worst 0.0
    set paths 0
    foreach delay_type {max min} {
        sta::redirect_string_begin
        report_checks -from [all_registers -clock $from -clock_pins] -to [all_registers -clock $to -data_pins] \
            -path_delay $delay_type \
            -group_path_count $count -endpoint_path_count 1 -format full
        set text [sta::redirect_string_end]
        set delays {}
        foreach line [split $text "\n"] {
            if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay \(propagated\)} $line -> delay]} {
                lappend delays $delay
            }
        }
        if {[llength $delays] % 2 != 0} {
            error "clock report: unpaired clock network delays between $from and $to"
        }
        foreach {launch capture} $delays {
            set skew [expr {abs($capture - $launch)}]
            incr paths
            if {$skew > $worst} {
                set worst $skew
            }
        }
    }
    return [list $paths $worst]
}

set pair_count 500
foreach pair {{clk_f clk_h} {clk_h clk_f} {clk_f clk_q} {clk_q clk_f} {clk_h clk_q} {clk_q clk_h}} {
    lassign $pair from to
    lassign [pair_skew $from $to $pair_count] paths worst
    puts $report [format "%s crossing %s %s paths %d skew %.1f (limit %.0f)" [verdict [expr {$worst <= $skew_limit}]] \
        $from $to $paths [expr {$worst * 1.0}] $skew_limit]
}

puts $report "clock report: $failures failures"
close $report
if {$failures > 0} {
    exit 1
}
