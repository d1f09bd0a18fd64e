# hold buffers of a routed layout and the endpoints they serve in one mode, with the hold slack at FF
# inputs by environment: DEF, SPEF, SDC, MODE (func or shift), SEQ_LIBERTY, TABLE; THREADS (default 2)

foreach name {FLOW_HOME DEF SPEF SDC MODE SEQ_LIBERTY TABLE} {
    if {![info exists ::env($name)]} {
        error "hold buffers: $name is not set"
    }
}
foreach name {DEF SPEF SDC} {
    if {![file readable $::env($name)]} {
        error "hold buffers: $name file $::env($name) is missing"
    }
}
set mode $::env(MODE)
if {$mode ni {func shift}} {
    error "hold buffers: unknown mode $mode, use func or shift"
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# libraries at FF
# the kit's clock gates carry an enable condition on their clock arcs that stops the clock in OpenSTA when the
# gate is held open by its test enable, so shift mode would time no scan flip-flop; SEQ_LIBERTY names the folder
# of the sequential libraries without it, as sign-off reads them (scripts/clock_gate_arcs.py)
set platform $::env(FLOW_HOME)/platforms/asap7
set threshold_libs {
    INVBUF_%s_FF_nldm_220122.lib.gz
    SIMPLE_%s_FF_nldm_211120.lib.gz
    AO_%s_FF_nldm_211120.lib.gz
    OA_%s_FF_nldm_211120.lib.gz
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
foreach vt {LVT RVT SLVT} {
    set sequential $::env(SEQ_LIBERTY)/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
    if {![file readable $sequential]} {
        error "hold buffers: sequential library $sequential is missing"
    }
    read_liberty $sequential
    foreach pattern $threshold_libs {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $pattern $vt]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

read_def $::env(DEF)

# hold buffers, in the order of their numbers
set holds {}
foreach cell [get_cells -quiet hold*] {
    if {[regexp {^hold([0-9]+)$} [get_name $cell] -> number]} {
        lappend holds [list $number $cell]
    }
}
set holds [lmap entry [lsort -integer -index 0 $holds] {lindex $entry 1}]
if {[llength $holds] == 0} {
    error "hold buffers: no instance named hold<N> in $::env(DEF)"
}
puts "hold buffers: [llength $holds] in $::env(DEF)"

# parasitics
# outputs left open (adder carries, unused macro bits) drive single-pin nets without wires and are skipped;
# above a few connected nets without parasitics the SPEF belongs to another layout or stage
read_spef $::env(SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $name]} {
        continue
    }
    set driver [sta::find_pin $name]
    if {$driver eq "NULL" || $driver eq ""} {
        error "hold buffers: unknown driver '$name' in the annotation report"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] == 0} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend unannotated [get_full_name $net]
    }
}
set unannotated [lsort -unique $unannotated]
set unannotated_limit 5
puts "hold buffers: [llength $unannotated] connected nets without parasitics"
if {[llength $unannotated] > $unannotated_limit} {
    error "hold buffers: [llength $unannotated] connected nets have no parasitics in $::env(SPEF)\
        (limit $unannotated_limit), for example [lrange $unannotated 0 4]"
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# netlist walks
proc is_buffer {cell} {
    regexp {^(BUF|HB)} [get_property $cell ref_name]
}

proc is_hold {cell} {
    regexp {^hold[0-9]+$} [get_name $cell]
}

proc net_loads {net} {
    concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]
}

proc net_driver {net} {
    set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
        [get_ports -quiet -of_objects $net -filter "direction == input"]]
    if {[llength $drivers] != 1} {
        error "hold buffers: net [get_full_name $net] has [llength $drivers] drivers"
    }
    return [lindex $drivers 0]
}

proc cell_pin {cell direction} {
    set pins [get_pins -of_objects $cell -filter "direction == $direction"]
    if {[llength $pins] != 1} {
        error "hold buffers: buffer [get_name $cell] has [llength $pins] $direction pins"
    }
    return [lindex $pins 0]
}

# the port or cell output at the head of a pin's buffer and inverter tree
proc tree_root {pin} {
    set driver [net_driver [get_nets -of_objects $pin]]
    while {[string first / [get_full_name $driver]] >= 0} {
        set cell [get_cells -of_objects $driver]
        if {![regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]} {
            break
        }
        set driver [net_driver [get_nets -of_objects [cell_pin $cell input]]]
    }
    get_full_name $driver
}

# figures of one path: slack, start, clocks and the hold cells on it
# a hold cell's stage delay is its cell arc, input pin to output pin, and the wire delay of the net it drives
# is kept apart: without the cell the sink would still sit at the end of a wire from the upstream driver
proc path_figures {end} {
    set points [get_property $end points]
    set hold_delay 0.0
    set hold_wire 0.0
    set hold_cells 0
    for {set index 1} {$index < [llength $points]} {incr index} {
        set pin [get_property [lindex $points $index] pin]
        if {![regexp {^hold[0-9]+/} [get_full_name $pin]] || [get_property $pin direction] ne "output"} {
            continue
        }
        set arrival [get_property [lindex $points $index] arrival]
        set input [get_property [lindex $points [expr {$index - 1}]] arrival]
        set hold_delay [expr {$hold_delay + $arrival - $input}]
        if {$index + 1 < [llength $points]} {
            set hold_wire [expr {$hold_wire + [get_property [lindex $points [expr {$index + 1}]] arrival] - $arrival}]
        }
        incr hold_cells
    }
    set clocks {}
    foreach side {startpoint_clock endpoint_clock} {
        set clock [get_property $end $side]
        lappend clocks [expr {$clock eq "" || $clock eq "NULL" ? "" : [get_name $clock]}]
    }
    set slack [get_property $end slack]
    dict create slack $slack without [expr {$slack - $hold_delay}] hold_delay $hold_delay hold_wire $hold_wire \
        hold_cells $hold_cells start [get_full_name [get_property $end startpoint]] \
        launch_clock [lindex $clocks 0] capture_clock [lindex $clocks 1]
}

proc worst_end {option pin} {
    lindex [find_timing_paths $option $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] 0
}

# launch and capture clock arrival of the worst hold path, read from its report: the times just before the
# data path starts (at the launch register's clock pin or the input delay's reference pin) and just before
# the uncertainty is added to the capture clock, and the credit for the clock path they share
proc clock_arrivals {pin start} {
    sta::redirect_string_begin
    report_checks -to $pin -path_delay min -format full_clock_expanded -digits 3
    set text [sta::redirect_string_end]
    set arrivals {}
    set previous ""
    set credit 0.0
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.*)$} $line -> delay time description]} {
            continue
        }
        set launch_edge [expr {[string match "* input external delay" $description]
            || [string first " $start (" $description] >= 0}]
        set capture_edge [expr {$description eq "clock uncertainty"}]
        if {($launch_edge && [llength $arrivals] == 0) || ($capture_edge && [llength $arrivals] == 1)} {
            lappend arrivals $previous
        }
        if {$description eq "clock reconvergence pessimism"} {
            set credit $delay
        }
        set previous $time
    }
    if {[llength $arrivals] != 2 || "" in $arrivals} {
        error "hold buffers: no launch and capture clock arrival in the path report of [get_full_name $pin]"
    }
    return [concat $arrivals $credit]
}

# class of an endpoint from its pin and its worst hold path
proc endpoint_class {pin figures} {
    set name [get_full_name $pin]
    set start [dict get $figures start]
    set launch [dict get $figures launch_clock]
    set capture [dict get $figures capture_clock]
    if {$launch eq "" || $capture eq ""} {
        error "hold buffers: endpoint $name has an unclocked worst hold path from $start"
    }
    set port [expr {[string first / $name] < 0}]
    if {!$port && [get_property $pin lib_pin_name] eq "SI"} {
        if {[regexp {^scan_in\[[0-9]+\]$} $start]} {
            return scan_first
        }
        if {[string first / $start] >= 0} {
            return scan_link
        }
        error "hold buffers: scan input $name is reached from port $start"
    }
    if {!$port && [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        return macro
    }
    if {$port || [string first / $start] < 0} {
        return port
    }
    if {$launch ne $capture} {
        return crossing
    }
    return within
}

# endpoints: the worst hold path to the pin gives the slack with the hold cells and the class; the slack
# without them is the lowest over that path and the paths through the sinks that reached the endpoint
set endpoints [dict create]
proc add_endpoint {pin {through_without ""}} {
    global endpoints mode
    set name [get_full_name $pin]
    if {![dict exists $endpoints $name]} {
        set end [worst_end -to $pin]
        if {$end eq ""} {
            error "hold buffers: endpoint $name has no hold path in mode $mode"
        }
        set figures [path_figures $end]
        set class [endpoint_class $pin $figures]
        if {$mode eq "func" && [string match scan_* $class]
                || $mode eq "shift" && ![string match scan_* $class] && [dict get $figures start] ne "scan_en"} {
            error "hold buffers: endpoint $name of class $class from [dict get $figures start] is not timed\
                in mode $mode"
        }
        dict set figures class $class
        lassign {"" "" ""} launch capture credit
        if {[string match scan_* $class]} {
            lassign [clock_arrivals $pin [dict get $figures start]] launch capture credit
        }
        dict set figures launch_arrival $launch
        dict set figures capture_arrival $capture
        dict set figures crpr $credit
        dict set endpoints $name $figures
    }
    if {$through_without ne "" && $through_without < [dict get $endpoints $name without]} {
        dict set endpoints $name without $through_without
    }
    return $name
}

# each hold buffer: the buffers up to the driver of its chain, then forward through buffers to the sink pins;
# scan inputs and the scan enable tree are timed in shift mode, every other sink in func mode, where scan_en is
# held at 0
set table [open $::env(TABLE) w]
puts $table "mode\t$mode"
foreach name {DEF SPEF SDC} {
    puts $table "[string tolower $name]\t[file normalize $::env($name)]"
}
puts $table "buffers\t[llength $holds]"
set served 0
foreach hold $holds {
    set upstream {}
    set driver [net_driver [get_nets -of_objects [cell_pin $hold input]]]
    while {[string first / [get_full_name $driver]] >= 0} {
        set cell [get_cells -of_objects $driver]
        if {![is_buffer $cell]} {
            break
        }
        if {![is_hold $cell]} {
            lappend upstream [get_name $cell]
        }
        set driver [net_driver [get_nets -of_objects [cell_pin $cell input]]]
    }

    set downstream {}
    set sinks {}
    set queue [list $hold]
    while {[llength $queue] > 0} {
        set queue [lassign $queue cell]
        foreach load [net_loads [get_nets -of_objects [cell_pin $cell output]]] {
            if {[string first / [get_full_name $load]] >= 0} {
                set next [get_cells -of_objects $load]
                if {[is_buffer $next]} {
                    lappend queue $next
                    if {![is_hold $next]} {
                        lappend downstream [get_name $next]
                    }
                    continue
                }
            }
            lappend sinks $load
        }
    }
    if {[llength $sinks] == 0} {
        error "hold buffers: [get_name $hold] drives no sink"
    }
    puts $table [join [list buffer [get_name $hold] [get_property $hold ref_name] [get_full_name $driver] \
        [llength $sinks] [join $upstream ,] [join $downstream ,]] \t]

    foreach sink $sinks {
        set shift [expr {[string first / [get_full_name $sink]] >= 0 && [get_property $sink lib_pin_name] eq "SI"
            || [tree_root $sink] eq "scan_en"}]
        if {$shift != ($mode eq "shift")} {
            continue
        }
        if {[worst_end -to $sink] ne ""} {
            set endpoint [add_endpoint $sink]
        } else {
            # a sink inside logic serves the endpoint, among those of the hold paths through it, with the lowest
            # slack without hold cells; the worst path with them often ends at a register's own feedback
            set best {}
            set ends [find_timing_paths -through $sink -path_delay min -group_path_count 50 -endpoint_path_count 1]
            foreach end $ends {
                set without [dict get [path_figures $end] without]
                if {[llength $best] == 0 || $without < [lindex $best 1]} {
                    set best [list [$end pin] $without]
                }
            }
            if {[llength $best] == 0} {
                error "hold buffers: sink [get_full_name $sink] of [get_name $hold] has no hold path in mode $mode"
            }
            set endpoint [add_endpoint {*}$best]
        }
        puts $table [join [list serves [get_name $hold] $endpoint [get_full_name $sink]] \t]
        incr served
    }
}

dict for {name figures} $endpoints {
    set row [list endpoint $name]
    foreach key {class slack without hold_delay hold_wire hold_cells launch_clock capture_clock start \
            launch_arrival capture_arrival crpr} {
        set value [dict get $figures $key]
        lappend row [expr {[string is double -strict $value] && $key ne "hold_cells" ? [format %.3f $value] : $value}]
    }
    puts $table [join $row \t]
}
close $table
puts "hold buffers: mode $mode, $served sinks served, [dict size $endpoints] endpoints"
