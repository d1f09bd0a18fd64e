# worst setup (SS) or hold (FF) path of each register clock of one mode, as a table row and a full report
# inputs by environment: DEF, SPEF, SDC, MODE (func or shift), CORNER (SS or FF), SEQ_LIBERTY, TABLE, PATHS

foreach name {DEF SPEF SDC MODE CORNER SEQ_LIBERTY TABLE PATHS} {
    if {![info exists ::env($name)]} {
        error "worst paths: $name is not set"
    }
}
foreach name {DEF SPEF SDC} {
    if {![file readable $::env($name)]} {
        error "worst paths: $name file $::env($name) is missing"
    }
}

# register clocks of each mode, each with the forwarded clocks whose port paths compete in its row
set mode_clocks {
    func {clk_f {} clk_h {clk_h_out} clk_q {clk_q_out}}
    shift {clk_f {clk_h_out clk_q_out}}
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {![dict exists $mode_clocks $mode]} {
    error "worst paths: unknown mode $mode"
}
set checks {SS setup FF hold}
if {![dict exists $checks $corner]} {
    error "worst paths: corner $corner has no check, use SS (setup) or FF (hold)"
}
set check [dict get $checks $corner]
set path_delay [dict get {setup max hold min} $check]

set platform $::env(FLOW_HOME)/platforms/asap7
# the kit's clock gates carry an enable condition on their clock arcs that stops the clock in OpenSTA when the
# gate is held open by its test enable, so the sequential libraries come from SEQ_LIBERTY without it, as
# sign-off reads them (scripts/clock_gate_arcs.py)
set threshold_libs {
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
    set sequential $::env(SEQ_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    if {![file readable $sequential]} {
        error "worst paths: sequential library $sequential is missing"
    }
    read_liberty $sequential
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

# parasitics
# outputs left open (adder carries, unused macro bits) drive single-pin nets that have no wire, so they are
# skipped; every other driver must be annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line]} {
        continue
    }
    set driver [get_pins -quiet $line]
    if {[llength $driver] == 0} {
        set driver [get_ports -quiet $line]
    }
    if {[llength $driver] != 1} {
        error "worst paths: unknown driver '$line' in the annotation report"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] == 0} {
        continue
    }
    set pin_count [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    if {$pin_count > 1} {
        incr unannotated
        if {$unannotated <= 10} {
            puts "unannotated: [get_full_name $net] driven by $line"
        }
    }
}
if {$unannotated > 0} {
    error "worst paths: $unannotated connected nets have no parasitics in $::env(SPEF)"
}

# every clock of the constraints must belong to a row, else the table would miss one
set known {}
dict for {clock forwarded} [dict get $mode_clocks $mode] {
    lappend known $clock {*}$forwarded
}
foreach clock [all_clocks] {
    if {[get_name $clock] ni $known} {
        error "worst paths: clock [get_name $clock] of $::env(SDC) has no row in mode $mode"
    }
}

# figures of one path, read from its report with input pins and three digits
proc path_figures {text} {
    set figures [dict create start "" end "" launch_clock "" capture_clock "" launch_latency "" \
        capture_latency "" crpr 0.0 arrival "" required "" slack "" group ""]
    set phase launch
    set pins {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Delay\s+Time\s+Description$} $line]} {
            continue
        }
        if {[regexp {^Startpoint: (\S+) \(.*\)$} $line -> name]} {
            dict set figures start $name
            continue
        }
        if {[regexp {^Endpoint: (\S+) \(.*\)$} $line -> name]} {
            dict set figures end $name
            continue
        }
        if {[regexp {^Path Group: (.+)$} $line -> name]} {
            dict set figures group $name
            continue
        }
        if {[regexp {^Path Type: (max|min)$} $line]} {
            continue
        }
        if {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.+)$} $line -> delay time description]} {
        } elseif {[regexp {^(-?[0-9.]+)\s+(.+)$} $line -> time description]} {
            set delay ""
        } else {
            error "worst paths: unparsed report line '$line'"
        }
        if {$phase eq "summary"} {
            if {[regexp {^slack \((MET|VIOLATED)\)$} $description]} {
                dict set figures slack $time
            } elseif {![regexp {^data (arrival|required) time$} $description]} {
                error "worst paths: unparsed summary line '$line'"
            }
            continue
        }
        # latency as a difference of times: the delay column of a port referenced to a register clock pin is
        # counted from another clock edge than the one shown
        if {[regexp {^clock (\S+) \((rise|fall) edge\)$} $description -> clock]} {
            dict set figures ${phase}_clock $clock
            set edge $time
        } elseif {[regexp {^clock network delay \((propagated|ideal)\)$} $description]} {
            dict set figures ${phase}_latency [expr {$time - $edge}]
        } elseif {$description eq "clock source latency"} {
        } elseif {[regexp {^([\^v] )?(input|output) external delay$} $description]} {
        } elseif {$phase eq "capture" && $description eq "clock reconvergence pessimism"} {
            dict set figures crpr $delay
        } elseif {$phase eq "capture" && [regexp {^(clock uncertainty|library (setup|hold) time)$} $description]} {
        } elseif {$phase eq "launch" && $description eq "data arrival time"} {
            dict set figures arrival $time
            set phase capture
        } elseif {$phase eq "capture" && $description eq "data required time"} {
            dict set figures required $time
            set phase summary
        } elseif {[regexp {^[\^v] (\S+) \((\S+)\)$} $description -> pin cell]} {
            if {$phase eq "launch"} {
                lappend pins [list $delay $pin $cell]
            }
        } else {
            error "worst paths: unparsed report line '$line'"
        }
    }
    foreach key {start end launch_clock capture_clock arrival required slack} {
        if {[dict get $figures $key] eq ""} {
            error "worst paths: no $key in the path report"
        }
    }
    if {[llength $pins] < 2} {
        error "worst paths: data path of [dict get $figures end] has fewer than two pins"
    }

    # cell arcs join two pins of one instance, net arcs two instances; a port start carries its driving cell
    set cell_delay 0.0
    set wire_delay 0.0
    set stages 0
    set buffers 0
    set previous ""
    set counted ""
    set first 1
    foreach entry $pins {
        lassign $entry delay pin cell
        set instance [expr {[string first / $pin] < 0 ? "" : [string range $pin 0 [string last / $pin]-1]}]
        if {$first} {
            if {$cell eq "in"} {
                set cell_delay [expr {$cell_delay + $delay}]
            }
            set first 0
            set launch $instance
        } elseif {$instance ne "" && $instance eq $previous} {
            set cell_delay [expr {$cell_delay + $delay}]
            # an adder passes CON to SN inside one cell, so count instances rather than arcs
            if {$instance ne $launch && $instance ne $counted} {
                set counted $instance
                incr stages
                if {[regexp {^(BUF|HB)} $cell]} {
                    incr buffers
                }
            }
        } else {
            set wire_delay [expr {$wire_delay + $delay}]
        }
        set previous $instance
    }
    dict set figures stages $stages
    dict set figures buffers $buffers
    dict set figures cell_delay $cell_delay
    dict set figures wire_delay $wire_delay
    return $figures
}

proc path_report {group path_delay args} {
    sta::redirect_string_begin
    report_checks -path_delay $path_delay -path_group $group -group_path_count 1 -endpoint_path_count 1 {*}$args
    return [sta::redirect_string_end]
}

# worst path of each row: the register clock's group, or a forwarded clock's group when that one is worse
set rows {}
set reports {}
dict for {clock forwarded} [dict get $mode_clocks $mode] {
    set best ""
    set slacks {}
    foreach group [list $clock {*}$forwarded] {
        set text [path_report $group $path_delay -format full -fields {input_pin} -digits 3 -no_line_splits]
        if {![regexp {Startpoint:} $text]} {
            if {$group eq $clock} {
                error "worst paths: no $check path in group $group of mode $mode at $corner"
            }
            continue
        }
        set figures [path_figures $text]
        lappend slacks $group [dict get $figures slack]
        if {$best eq "" || [dict get $figures slack] < [dict get $best slack]} {
            set best $figures
        }
    }
    set group [dict get $best group]
    set excerpt [path_report $group $path_delay -format full -fields {fanout cap slew} -digits 1]
    if {![regexp {Startpoint: (\S+)} $excerpt -> start] || $start ne [dict get $best start]} {
        error "worst paths: the excerpt of group $group is not the path that was measured"
    }
    lappend rows [list $clock $best]
    append reports "==== $mode $corner $check, clock $clock, path group $group\n"
    foreach name $forwarded {
        if {[dict exists $slacks $name]} {
            append reports "forwarded clock $name: worst slack [format %.1f [dict get $slacks $name]]\n"
        } else {
            append reports "forwarded clock $name: no path\n"
        }
    }
    append reports "\n" $excerpt "\n"
}

# table
set table [open $::env(TABLE) w]
puts $table "# worst path per mode, register clock and check: setup at SS, hold at FF, with the derates of the SDC"
puts $table "# times in ps; latencies are the propagated clock network delays, skew is capture minus launch latency"
puts $table "# a port start shows the latency of the clock pin its input delay is referenced to"
puts $table "# stages count the cells after the launch register, buf the buffers among them"
puts $table "# cell delay includes clock to output and the load of the wires, wire is the RC delay from driver to load pins"
puts $table [format "# %-5s %-5s %-5s %8s %6s %3s %7s %7s %7s %7s %6s %5s %7s %8s  %s" \
    mode check clock slack stages buf cell wire launch capture skew crpr arrival required "startpoint (clock) -> endpoint (clock)"]
foreach row $rows {
    lassign $row clock figures
    dict with figures {
        if {$launch_latency eq ""} {
            set launch_text port
            set skew_text -
        } else {
            set launch_text [format %.1f $launch_latency]
        }
        if {$capture_latency eq ""} {
            set capture_text port
            set skew_text -
        } else {
            set capture_text [format %.1f $capture_latency]
        }
        if {$launch_latency ne "" && $capture_latency ne ""} {
            set skew_text [format %.1f [expr {$capture_latency - $launch_latency}]]
        }
        puts $table [format "  %-5s %-5s %-5s %8.1f %6d %3d %7.1f %7.1f %7s %7s %6s %5.1f %7.1f %8.1f  %s (%s) -> %s (%s)" \
            $mode $check $clock $slack $stages $buffers $cell_delay $wire_delay $launch_text $capture_text $skew_text \
            $crpr $arrival $required $start $launch_clock $end $capture_clock]
    }
}
close $table

set paths [open $::env(PATHS) w]
puts -nonewline $paths $reports
close $paths
