set here [file dirname [file normalize [info script]]]
source $here/timing_views.tcl
source $here/layout_views.tcl
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set items 0

proc report_item {name failed figure} {
    incr ::items
    if {$failed} {
        incr ::failures
        puts "FAIL $name: $figure"
    } else {
        puts "pass $name: $figure"
    }
}

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# constraints: every query of the SDC must find something, unless it asks to stay quiet
set ::empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename ::$command ::sdc_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::sdc_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::empty_queries "COMMAND $args"
        }
        return $found
    }]
}
set sdc_error ""
if {[catch {read_sdc $::env(SDC)} sdc_error]} {
    report_item "constraints read" 1 "$::env(SDC): $sdc_error"
} else {
    report_item "constraints read" 0 "$::env(SDC) in mode $::env(MODE)"
}
report_item "constraints matching nothing" [llength $::empty_queries] \
    "[llength $::empty_queries] [join [lrange $::empty_queries 0 9] {; }]"

# unconstrained endpoints: the command lists them one to a line, and says nothing when there are none
set listing $::env(REPORT_DIR)/unconstrained_$::env(MODE).txt
check_setup -verbose -unconstrained_endpoints > $listing
set stream [open $listing]
set lines [split [string trim [read $stream]] "\n"]
close $stream
set endpoints [lmap line [lsearch -all -inline -regexp $lines {^\s+\S}] {string trim $line}]

# forwarded clock ports carry a generated clock of their own and are no data endpoint
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} {
            lappend clock_ports [get_full_name $source]
        }
    }
}
# an endpoint reached only from inputs under a set_max_delay (the shift-mode reset pins) has no clock, but the
# bound gives it a slack: it counts as constrained when the timer reports one
proc bounded_slack {endpoint} {
    set pins [get_pins -quiet $endpoint]
    if {![llength $pins]} {
        return ""
    }
    foreach path_end [find_timing_paths -to $pins -path_delay max -group_path_count 1] {
        set slack [get_property $path_end slack]
        if {$slack ne "" && $slack ne "INF" && [string is double -strict $slack] && abs($slack) < 1e9} {
            return $slack
        }
    }
    return ""
}

set forwarded {}
set bounded {}
set data_endpoints {}
foreach endpoint $endpoints {
    if {$endpoint in $clock_ports} {
        lappend forwarded $endpoint
    } elseif {[bounded_slack $endpoint] ne ""} {
        lappend bounded $endpoint
    } else {
        lappend data_endpoints $endpoint
    }
}
if {[llength $bounded]} {
    puts "note unconstrained endpoints: [llength $bounded] reached only through a maximum delay bound, [lrange $bounded 0 4]"
}
if {[llength $forwarded]} {
    puts "note unconstrained endpoints: forwarded clock outputs $forwarded are not counted"
}
report_item "unconstrained endpoints" [expr {[llength $data_endpoints] > 0 || ![llength $endpoints] && [llength $lines]}] \
    "[llength $data_endpoints] [lrange $data_endpoints 0 9]"

# standard cell placement
set placement_report $::env(REPORT_DIR)/placement_$::env(MODE).txt
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
    report_item placement 1 "not legal, see $placement_report: $message"
} else {
    report_item placement 0 "legal"
}

# macros: fixed, inside the core, on the manufacturing grid, overlapping no other macro
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
set faults {}
set index 0
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "$name is off the manufacturing grid at [microns $x] [microns $y]"
    }
    incr index
    foreach other [lrange $macros $index end] {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}
report_item macros [expr {[llength $macros] == 0 || [llength $faults] > 0}] \
    "[llength $faults] faults in [llength $macros] macros [join [lrange $faults 0 9] {; }]"

# supplies: every supply pin on a supply net, and each supply net in one piece
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
report_item "supply pins" [llength $open_pins] \
    "[llength $open_pins] unconnected [join [lrange $open_pins 0 9] { }]"

set supply_nets [lsearch -all -inline -not -exact [lmap net [$block getNets] {
    expr {[$net getSigType] in {POWER GROUND} ? [$net getName] : ""}
}] ""]
if {![llength $supply_nets]} {
    report_item "supply grid" 1 "no supply net"
}
foreach net $supply_nets {
    set error_file $::env(REPORT_DIR)/grid_${net}_$::env(MODE).txt
    file delete $error_file
    if {[catch {check_power_grid -net $net -error_file $error_file} message]} {
        report_item "supply grid $net" 1 "not in one piece: $message"
    } elseif {[file exists $error_file] && [file size $error_file] > 0} {
        report_item "supply grid $net" 1 "faults in $error_file"
    } else {
        report_item "supply grid $net" 0 "in one piece"
    }
}

puts "placed design, mode $::env(MODE): [expr {$items - $failures}] of $items items pass"
if {$failures} {
    exit 1
}
