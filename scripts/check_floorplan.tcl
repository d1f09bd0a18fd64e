set here [file dirname [file normalize [info script]]]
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
    return [format %.2f [expr {double($value) / $::dbu}]]
}

proc overlap {a_low a_high b_low b_high} {
    return [expr {max(0, min($a_high, $b_high) - max($a_low, $b_low))}]
}

proc physical_only {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}
                  || [string match TAPCELL* [$master getName]]}]
}

# the specification's figures
set utilization_target 0.52
set utilization_tolerance 0.03
set notch_width_share 0.35
set notch_height_share 0.40
set halo_um 2.0
set orientations {R0 MY}
set macros_per_link 6
set stack_height 2
set top_layer_level 7
set spare_spread_um 10.0

# the bands are sized from the units' areas, so their densities after placement should agree this closely
set band_density_gap 0.10

# flow settings: plain 'export NAME = VALUE' lines, and the files that the configuration includes from its folder
set settings {}
set configs [list $::env(FLOW_CONFIG)]
while {[llength $configs]} {
    set configs [lassign $configs config]
    set stream [open $config]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        } elseif {[regexp {^\s*-?include\s+\$\(FLOW_DIR\)/?(\S+)} $line -> included]} {
            lappend configs [file join [file dirname $config] $included]
        }
    }
    close $stream
}

proc setting {name} {
    if {![dict exists $::settings $name]} {
        error "$::env(FLOW_CONFIG) sets no $name"
    }
    return [dict get $::settings $name]
}

# the flow snaps the notch corner to the site and row grid, so the region that must stay empty is taken one site
# and one row smaller than the specification's notch
proc notch_region {block} {
    set die [$block getDieArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set x [expr {round([$die xMax] * (1.0 - $::notch_width_share))}]
    set y [expr {round([$die yMax] * $::notch_height_share)}]
    return [list $x $y [expr {$x + $site_width}] [expr {$y - $row_height}]]
}

# both DEFs must be of the level that the check was started for
proc design_of {block path} {
    if {[$block getName] ne $::env(DESIGN)} {
        error "$path holds design [$block getName], not $::env(DESIGN)"
    }
}

# utilization at the floorplan, over the L-shaped core
source $here/layout_views.tcl
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
design_of $block $::env(FLOORPLAN_DEF)
set dbu [$block getDbUnitsPerMicron]
lassign [notch_region $block] notch_x notch_y
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]
    - double([overlap [$core xMin] [$core xMax] $notch_x [$core xMax]]) * [overlap [$core yMin] [$core yMax] 0 $notch_y]}]
set areas {CORE 0.0 BLOCK 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![physical_only $master]} {
        set kind [expr {[$master getType] eq "BLOCK" ? "BLOCK" : "CORE"}]
        dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight]}]
    }
}
set utilization [expr {([dict get $areas CORE] + [dict get $areas BLOCK]) / $core_area}]
set low [expr {$utilization_target - $utilization_tolerance}]
set high [expr {$utilization_target + $utilization_tolerance}]
report_item utilization [expr {$utilization < $low || $utilization > $high}] \
    [format "%.1f%% at the floorplan, cells %.0f and macros %.0f um2 in an L-shaped core of %.0f um2, limit %.0f%% to %.0f%%, setting %s" \
        [expr {100 * $utilization}] [expr {[dict get $areas CORE] / $dbu / $dbu}] [expr {[dict get $areas BLOCK] / $dbu / $dbu}] \
        [expr {$core_area / $dbu / $dbu}] [expr {100 * $low}] [expr {100 * $high}] [setting FLOORPLAN_UTILIZATION]]

# the placed design
ord::clear
source $here/timing_views.tcl
source $here/layout_views.tcl
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
design_of $block $::env(PLACED_DEF)
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
lassign [notch_region $block] notch_x notch_y empty_x empty_y

# links: one fr_tx_valid port and six macros each, the macros named below the prefix that leads to the two-link
# top, which stands alone or inside the three-link top
source [file join $here .. flow hierarchy.tcl]
set links [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {fr_tx_valid*}]]
set link_pattern ^[string map {. \\.} $::top_prefix]
append link_pattern {gen_link\\?\[(\d+)\\?\]\.}
set macros {}
set macro_link {}
set macro_counts {}
set hierarchy_faults {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    lappend macros $inst
    if {[regexp $link_pattern [$inst getName] -> link]} {
        dict set macro_link $inst $link
        dict incr macro_counts $link
    } else {
        lappend hierarchy_faults "macro [$inst getName] belongs to no link"
    }
}
set per_link {}
for {set link 0} {$link < $links} {incr link} {
    set count [expr {[dict exists $macro_counts $link] ? [dict get $macro_counts $link] : 0}]
    lappend per_link $count
    if {$count != $macros_per_link} {
        lappend hierarchy_faults "link $link has $count macros"
    }
}
if {[llength $macros] != $links * $macros_per_link} {
    lappend hierarchy_faults "[llength $macros] macros for $links links"
}
report_item hierarchy [expr {$links == 0 || [llength $hierarchy_faults] > 0}] \
    "[$block getName] with names [expr {$::top_prefix eq "" ? "at the top" : "below '$::top_prefix'"}], $links links from the fr_tx_valid ports, macros per link\
 $per_link [join [lrange $hierarchy_faults 0 4] {; }]"

set settings_notch [list [setting NOTCH_WIDTH_SHARE] [setting NOTCH_HEIGHT_SHARE]]
report_item "notch settings" [expr {[lindex $settings_notch 0] != $notch_width_share
                                    || [lindex $settings_notch 1] != $notch_height_share}] \
    "width and height shares $settings_notch, specification $notch_width_share $notch_height_share"

# notch: no rows, no cells, no wires of signal nets, and a routing obstruction on every routing layer
set rows_in_notch 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[overlap [$box xMin] [$box xMax] $empty_x $die_width] > 0 && [overlap [$box yMin] [$box yMax] 0 $empty_y] > 0} {
        incr rows_in_notch
    }
}
set cells_in_notch {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[overlap [$box xMin] [$box xMax] $empty_x $die_width] > 0 && [overlap [$box yMin] [$box yMax] 0 $empty_y] > 0} {
        lappend cells_in_notch [$inst getName]
    }
}
set wires_in_notch 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        continue
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            if {$x > $empty_x && $y < $empty_y} {
                incr wires_in_notch
            }
        }
    }
}
set blocked_layers 0
set routing_layers 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    incr routing_layers
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [$box xMin] <= $empty_x && [$box xMax] >= $die_width
                && [$box yMin] <= 0 && [$box yMax] >= $empty_y} {
            incr blocked_layers
            break
        }
    }
}
set notch_failed [expr {$rows_in_notch || [llength $cells_in_notch] || $wires_in_notch || $blocked_layers < $routing_layers}]
report_item notch $notch_failed \
    "[microns [expr {$die_width - $notch_x}]] x [microns $notch_y] um with $rows_in_notch rows, [llength $cells_in_notch] cells\
 [lrange $cells_in_notch 0 4], $wires_in_notch signal wire points, obstructions on $blocked_layers of $routing_layers routing layers"

# keep-outs: no standard cell within the halo of a macro
set halo [expr {round($halo_um * $dbu)}]
set halo_setting [setting MACRO_PLACE_HALO]
set macro_boxes [lmap inst $macros {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    foreach keep_out $macro_boxes {
        lassign $keep_out x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend intruders [$inst getName]
            break
        }
    }
}
set halo_differs 0
foreach value $halo_setting {
    if {$value != $halo_um} {
        set halo_differs 1
    }
}
report_item keep-outs [expr {[llength $intruders] > 0 || $halo_differs}] \
    "[llength $intruders] cells within $halo_um um of [llength $macros] macros [lrange $intruders 0 4], halo setting $halo_setting um"

# pin sides: framer ports north, PMA ports south west of the notch, clock, reset and test ports on the notch's west face
set face_ports {clk_f rst_n rst_link_n* test_mode scan_en scan_in* scan_out*}
set misplaced {}
set groups {}
set counts {north 0 south 0 face 0}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[string match fr_* $name] || $name eq "clk_h_out"} {
        set side north
        set layer M5
    } elseif {[string match pma_* $name] || $name eq "clk_q_out"} {
        set side south
        set layer M5
    } else {
        set side ""
        foreach pattern $face_ports {
            if {[string match $pattern $name]} {
                set side face
                set layer M4
            }
        }
        if {$side eq ""} {
            lappend misplaced "$name belongs to no side"
            continue
        }
    }
    dict incr counts $side
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend misplaced "$name has no pin"
        continue
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set where "$name at [microns [$box xMin]] [microns [$box yMin]] on [[$box getTechLayer] getName]"
            switch $side {
                north {
                    set good [expr {[$box yMax] == $die_height}]
                }
                south {
                    set good [expr {[$box yMin] == 0 && [$box xMax] <= $notch_x}]
                }
                face {
                    set good [expr {[$box xMax] <= $notch_x && [$box xMin] >= $notch_x - 2 * $dbu
                                    && [$box yMin] >= 0 && [$box yMax] <= $notch_y}]
                }
            }
            if {!$good || [[$box getTechLayer] getName] ne $layer} {
                lappend misplaced "$where, not $side on $layer"
            }
            # link groups, for buses that carry a share for each link
            if {$side ne "face" && [regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
                dict lappend groups $side,$bus $index [$box xMin]
            }
        }
    }
}

foreach pattern [concat fr_* pma_* $face_ports] {
    if {![llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] $pattern]]} {
        lappend misplaced "no port matches $pattern"
    }
}

# link order: each link's share of a bus lies west of the next link's
set disorder {}
set spans {}
dict for {key positions} $groups {
    lassign [split $key ,] side bus
    set width [expr {[llength $positions] / 2}]
    if {$width % $links} {
        continue
    }
    set per_link [expr {$width / $links}]
    foreach {index x} $positions {
        set link [expr {$index / $per_link}]
        if {![dict exists $spans $side $link]} {
            dict set spans $side $link [list $x $x]
        }
        lassign [dict get $spans $side $link] west east
        dict set spans $side $link [list [expr {min($west, $x)}] [expr {max($east, $x)}]]
    }
}
dict for {side by_link} $spans {
    for {set link 1} {$link < $links} {incr link} {
        if {[lindex [dict get $by_link $link] 0] <= [lindex [dict get $by_link [expr {$link - 1}]] 1]} {
            lappend disorder "$side link $link overlaps link [expr {$link - 1}]"
        }
    }
}
report_item "pin sides" [expr {[llength $misplaced] > 0}] \
    "[dict get $counts north] north, [dict get $counts south] south, [dict get $counts face] on the notch face,\
 [llength $misplaced] misplaced [join [lrange $misplaced 0 4] {; }]"
report_item "pin groups" [expr {[llength $disorder] > 0}] \
    "$links links west to east on both edges [join $disorder {; }]"

# pin positions: where the level has a pin table, every signal pin has the layer, centre and size of its row
# (scripts/pin_table.py), which are compared in the table's own format of three decimals in microns
proc pin_row {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        return "[llength $boxes] shapes"
    }
    set box [lindex $boxes 0]
    return [list [[$box getTechLayer] getName] \
        [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]] \
        [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]] \
        [format %.3f [expr {double([$box dx]) / $::dbu}]] [format %.3f [expr {double([$box dy]) / $::dbu}]]]
}
if {![info exists ::env(PIN_TABLE)] || $::env(PIN_TABLE) eq ""} {
    puts "note pins: the level has no pin table, so pins are checked by side and group alone"
} elseif {![file readable $::env(PIN_TABLE)]} {
    report_item pins 1 "no pin table $::env(PIN_TABLE)"
} else {
    set table_rows {}
    set pin_faults {}
    set stream [open $::env(PIN_TABLE)]
    set line_number 0
    while {[gets $stream line] >= 0} {
        incr line_number
        if {$line eq "" || [string match {#*} $line]} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 6} {
            lappend pin_faults "line $line_number of the table unparsed"
            continue
        }
        dict set table_rows [lindex $fields 0] [lrange $fields 1 end]
    }
    close $stream
    set signal_pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            dict set signal_pins [$bterm getName] $bterm
        }
    }
    set names [lsort -unique [concat [dict keys $table_rows] [dict keys $signal_pins]]]
    set differing 0
    foreach name $names {
        if {![dict exists $signal_pins $name]} {
            lappend pin_faults "$name of the table is no pin"
        } elseif {![dict exists $table_rows $name]} {
            lappend pin_faults "$name has no row"
        } else {
            set placed [pin_row [dict get $signal_pins $name]]
            if {$placed eq [dict get $table_rows $name]} {
                continue
            }
            lappend pin_faults "$name [join $placed] against [join [dict get $table_rows $name]]"
        }
        incr differing
    }
    if {![dict size $table_rows]} {
        lappend pin_faults "the table holds no pin"
    }
    if {[llength $pin_faults]} {
        report_item pins 1 "$differing of [llength $names] pins differ from the table,\
 among them [join [lrange $pin_faults 0 4] {; }]"
    } else {
        report_item pins 0 "[llength $names] pins with the layer, centre and size of their rows in [file tail $::env(PIN_TABLE)]"
    }
}

# macros: R0 or MY only, in stacks of two that abut, each stack within one link
set turned {}
set columns {}
foreach inst $macros {
    if {[$inst getOrient] ni $orientations} {
        lappend turned "[$inst getName] [$inst getOrient]"
    }
    dict lappend columns [lindex [$inst getLocation] 0] $inst
}
report_item orientation [expr {[llength $turned] > 0 || ![llength $macros]}] \
    "[expr {[llength $macros] - [llength $turned]}] of [llength $macros] macros in $orientations [join $turned {; }]"
set bad_stacks {}
dict for {x stack} $columns {
    set stack [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $stack]
    set stack_links [lsort -unique [lmap inst $stack {
        expr {[dict exists $macro_link $inst] ? [dict get $macro_link $inst] : "none"}
    }]]
    set abutting 1
    for {set index 1} {$index < [llength $stack]} {incr index} {
        set lower [[lindex $stack [expr {$index - 1}]] getBBox]
        set upper [[lindex $stack $index] getBBox]
        if {[$upper yMin] != [$lower yMax] || [$upper xMin] != [$lower xMin]} {
            set abutting 0
        }
    }
    if {[llength $stack] != $stack_height || !$abutting || [llength $stack_links] != 1} {
        lappend bad_stacks "[llength $stack] at x [microns $x]"
    }
}
set last_link [expr {$links - 1}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[dict exists $macro_link $inst] && [dict get $macro_link $inst] == $last_link
            && ([$box xMin] < $notch_x || [$box yMin] < $notch_y)} {
        lappend bad_stacks "[$inst getName] of link $last_link not above the notch"
    }
}
report_item stacks [expr {[llength $bad_stacks] > 0 || ![llength $macros]}] \
    "[dict size $columns] stacks of $stack_height abutting macros of one link, link $last_link above the notch,\
 [llength $bad_stacks] not [join [lrange $bad_stacks 0 4] {; }]"

# regions of the flow: the divider box and a south band column per link, each holding registers of its own
# unit alone. Spares that joined a fence are left to the spare item.
proc region_members {name} {
    set group [$::block findGroup $name]
    if {$group eq "NULL" || $group eq ""} {
        return ""
    }
    return [$group getInsts]
}
set region_faults {}
set region_counts {}
set expected [list divider ${::top_prefix}u_clock_divider.]
for {set link 0} {$link < $links} {incr link} {
    lappend expected south_link$link "${::top_prefix}gen_link\[$link\]."
}
foreach {name prefix} $expected {
    set members [region_members $name]
    set foreign 0
    set spares 0
    foreach inst $members {
        if {[string match spare_* [$inst getName]]} {
            incr spares
        } elseif {[[$inst getMaster] isSequential] && [string first $prefix [string map {\\ {}} [$inst getName]]] != 0} {
            incr foreign
        }
    }
    lappend region_counts "$name [expr {[llength $members] - $spares}]"
    if {![llength $members]} {
        lappend region_faults "$name holds no cell"
    } elseif {$foreign} {
        lappend region_faults "$name holds $foreign registers of other units"
    }
}
report_item regions [expr {[llength $region_faults] > 0}] \
    "cells by region [join $region_counts {, }] [join $region_faults {; }]"

# the solver at three links: its region is reserved in the middle of the die on top of the south band and clear
# of the notch's inner corner, holds every solver register but the result stage's far end, and has the stacks of
# the other links west of it
if {$links > 2} {
    set solver_faults {}
    set solver_box ""
    set region [$block findRegion solver]
    set members [region_members solver]
    if {$region eq "NULL" || $region eq "" || $members eq ""} {
        lappend solver_faults "no solver region with cells"
    } elseif {[llength [$region getBoundaries]] != 1} {
        lappend solver_faults "the solver region has [llength [$region getBoundaries]] boxes"
    } else {
        set box [lindex [$region getBoundaries] 0]
        set solver_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$solver_box ne ""} {
        lassign $solver_box solver_x0 solver_y0 solver_x1 solver_y1
        set band_top 0
        foreach south [$block getRegions] {
            if {[string match south_link* [$south getName]]} {
                foreach box [$south getBoundaries] {
                    set band_top [expr {max($band_top, [$box yMax])}]
                }
            }
        }
        if {$solver_y0 != $band_top} {
            lappend solver_faults "its foot at y [microns $solver_y0] is not the band top at [microns $band_top] um"
        }
        if {$solver_x1 > $notch_x} {
            lappend solver_faults "it reaches east of the notch's inner corner"
        }
        set outside 0
        set in_group {}
        foreach inst $members {
            dict set in_group [$inst getName] 1
            set box [$inst getBBox]
            if {[$box xMin] < $solver_x0 || [$box xMax] > $solver_x1 || [$box yMin] < $solver_y0 || [$box yMax] > $solver_y1} {
                incr outside
            }
        }
        if {$outside} {
            lappend solver_faults "$outside of its cells stand outside it"
        }
        set registers 0
        set strays 0
        # the far end of the result stage (res_lambda, res_omega) stands by the Chien units, outside the region
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isSequential] && [string match ${::top_prefix}u_bm_solver.* [$inst getName]]
                    && ![string match ${::top_prefix}u_bm_solver.res_* [$inst getName]]} {
                incr registers
                if {![dict exists $in_group [$inst getName]]} {
                    incr strays
                }
            }
        }
        if {!$registers} {
            lappend solver_faults "no solver register below '$::top_prefix'"
        } elseif {$strays} {
            lappend solver_faults "$strays of $registers solver registers are not in it"
        }
        set western [expr {$last_link == 2 ? "links 0 and 1" : "links 0 to [expr {$last_link - 1}]"}]
        set east_stacks 0
        foreach inst $macros {
            if {[dict exists $macro_link $inst] && [dict get $macro_link $inst] < $last_link
                    && [[$inst getBBox] xMax] + $halo > $solver_x0} {
                incr east_stacks
            }
        }
        if {$east_stacks} {
            lappend solver_faults "$east_stacks macros of $western reach into it or stand east of it"
        }
        report_item "solver region" [expr {[llength $solver_faults] > 0}] \
            "x [microns $solver_x0] to [microns $solver_x1], y [microns $solver_y0] to [microns $solver_y1] um,\
 [llength $members] cells with $registers solver registers, stacks of $western west of it\
 [join $solver_faults {; }]"
    } else {
        report_item "solver region" 1 [join $solver_faults {; }]
    }
}

# spare groups: as many as the settings give, each with the whole mix and its tie cell, placed, every input on
# the tie net, and within its area, which is the fence that it joined or its link's column outside every fence
set spare_kinds [list tie {*}[lmap name [setting SPARE_MIX] {string tolower [regsub {x\d.*$} $name {}]}]]
set spare_groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\w+)_(\d+)_([a-z0-9]+)$} [$inst getName] -> area index kind]} {
        dict set spare_groups "$area $index" $kind $inst
    }
}
set stack_span {}
foreach inst $macros {
    if {![dict exists $macro_link $inst]} {
        continue
    }
    set link [dict get $macro_link $inst]
    set box [$inst getBBox]
    if {![dict exists $stack_span $link]} {
        dict set stack_span $link [list [$box xMin] [$box xMax]]
    }
    lassign [dict get $stack_span $link] west east
    dict set stack_span $link [list [expr {min($west, [$box xMin])}] [expr {max($east, [$box xMax])}]]
}
set core [$block getCoreArea]
set column_bounds [list [$core xMin]]
for {set link 1} {$link < $links} {incr link} {
    if {[dict exists $stack_span $link] && [dict exists $stack_span [expr {$link - 1}]]} {
        lappend column_bounds [expr {([lindex [dict get $stack_span [expr {$link - 1}]] 1] + [lindex [dict get $stack_span $link] 0]) / 2}]
    }
}
lappend column_bounds [$core xMax]
set fence_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend fence_boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set spare_faults {}
set spare_cells 0
set spare_area 0.0
if {[llength $column_bounds] != $links + 1} {
    lappend spare_faults "link columns not found from the stacks of $links links"
}
if {[dict size $spare_groups] != [setting SPARE_GROUPS]} {
    lappend spare_faults "[dict size $spare_groups] groups for SPARE_GROUPS [setting SPARE_GROUPS]"
}
dict for {key members} $spare_groups {
    lassign $key area index
    set name spare_${area}_$index
    foreach kind $spare_kinds {
        if {![dict exists $members $kind]} {
            lappend spare_faults "$name lacks its $kind"
        }
    }
    foreach kind [dict keys $members] {
        if {$kind ni $spare_kinds} {
            lappend spare_faults "${name}_$kind is of no kind in the mix"
        }
    }
    set tie_net ""
    if {[dict exists $members tie]} {
        set tie [dict get $members tie]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            lappend spare_faults "${name}_tie is a [[$tie getMaster] getName]"
        }
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set tie_net [$iterm getNet]
            }
        }
    }
    set column ""
    if {[regexp {^north_link(\d+)$} $area -> link] && $link < [llength $column_bounds] - 1} {
        set column [lrange $column_bounds $link [expr {$link + 1}]]
    } elseif {![regexp {^(south_link\d+|solver)$} $area] || [$block findRegion $area] in {NULL {}}} {
        lappend spare_faults "$name is in no known area"
        continue
    }
    set centres {}
    dict for {kind inst} $members {
        set master [$inst getMaster]
        incr spare_cells
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
        if {![$inst isPlaced]} {
            lappend spare_faults "[$inst getName] is not placed"
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ($tie_net eq "" || [$iterm getNet] ne $tie_net)} {
                lappend spare_faults "[$inst getName]/[[$iterm getMTerm] getName] is not on its tie net"
            }
        }
        set box [$inst getBBox]
        lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set group [$inst getGroup]
        set group_name [expr {$group in {NULL {}} ? "" : [$group getName]}]
        set covered {}
        foreach fence $fence_boxes {
            lassign $fence region x0 y0 x1 y1
            dict incr covered $region [expr {[overlap [$box xMin] [$box xMax] $x0 $x1] * [overlap [$box yMin] [$box yMax] $y0 $y1]}]
        }
        set inside {}
        dict for {region overlap_area} $covered {
            if {$overlap_area == [$box dx] * [$box dy]} {
                lappend inside $region
            } elseif {$overlap_area > 0} {
                lappend inside "part of $region"
            }
        }
        if {$column eq ""} {
            if {$group_name ne $area} {
                lappend spare_faults "[$inst getName] is [expr {$group_name eq "" ? "in no group" : "in group $group_name"}], not in $area"
            }
            if {$inside ne $area} {
                lappend spare_faults "[$inst getName] stands [expr {$inside eq "" ? "outside every region" : "in [join $inside {, }]"}], not within $area"
            }
        } else {
            lassign $column west east
            set x [lindex $centres end 0]
            if {$group_name ne "" || [llength $inside]} {
                lappend spare_faults "[$inst getName] stands in [join [concat $group_name $inside] {, }], not outside every region"
            }
            if {$x < $west || $x >= $east} {
                lappend spare_faults "[$inst getName] at x [microns $x] is outside link $link's column [microns $west] to [microns $east] um"
            }
        }
    }
    set spread 0
    foreach a $centres {
        foreach b $centres {
            set spread [expr {max($spread, abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]))}]
        }
    }
    if {$spread > $spare_spread_um * $dbu} {
        lappend spare_faults "$name spreads over [microns $spread] um"
    }
}
report_item spares [expr {[llength $spare_faults] > 0 || ![dict size $spare_groups]}] \
    [format "%d groups of %s, %d cells, %.1f um2, %d faults %s" [dict size $spare_groups] [join $spare_kinds +] \
        $spare_cells [expr {$spare_area / $dbu / $dbu}] [llength $spare_faults] [join [lrange $spare_faults 0 4] {; }]]

# cell density after global placement: the south band west of the notch against the rest of the core
set core [$block getCoreArea]
set band_rows {south 0.0 north 0.0}
set band_cells {south 0.0 north 0.0}
foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {double([$box dx]) * [$box dy]}]
    set band [expr {[$box yMin] < $notch_y ? "south" : "north"}]
    dict set band_rows $band [expr {[dict get $band_rows $band] + $area}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set band [expr {([$box yMin] + [$box yMax]) / 2 < $notch_y ? "south" : "north"}]
    dict set band_cells $band [expr {[dict get $band_cells $band] + double([$master getWidth]) * [$master getHeight]}]
}
set densities {}
foreach band {south north} {
    set rows [dict get $band_rows $band]
    dict set densities $band [expr {$rows > 0 ? [dict get $band_cells $band] / $rows : 1.0}]
}
set gap [expr {abs([dict get $densities south] - [dict get $densities north])}]
report_item "band density" [expr {$gap > $band_density_gap || [dict get $densities south] > 1.0 || [dict get $densities north] > 1.0}] \
    [format "south band west of the notch %.1f%%, rest of the core %.1f%% of row area, gap %.1f points, limit %.0f, placement density %s" \
        [expr {100 * [dict get $densities south]}] [expr {100 * [dict get $densities north]}] [expr {100 * $gap}] \
        [expr {100 * $band_density_gap}] [setting PLACE_DENSITY]]

# the solver region is sized at the core's mean utilization, so it is held to the same gap against the rest
if {$links > 2 && $solver_box ne ""} {
    lassign $solver_box solver_x0 solver_y0 solver_x1 solver_y1
    set inside_rows 0.0
    set all_rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set all_rows [expr {$all_rows + double([$box dx]) * [$box dy]}]
        set inside_rows [expr {$inside_rows + double([overlap [$box xMin] [$box xMax] $solver_x0 $solver_x1])
            * [overlap [$box yMin] [$box yMax] $solver_y0 $solver_y1]}]
    }
    set inside_cells 0.0
    set all_cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK" || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        set all_cells [expr {$all_cells + $area}]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x >= $solver_x0 && $x < $solver_x1 && $y >= $solver_y0 && $y < $solver_y1} {
            set inside_cells [expr {$inside_cells + $area}]
        }
    }
    set inside [expr {$inside_rows > 0 ? $inside_cells / $inside_rows : 1.0}]
    set rest [expr {($all_cells - $inside_cells) / ($all_rows - $inside_rows)}]
    set gap [expr {abs($inside - $rest)}]
    report_item "solver density" [expr {$gap > $band_density_gap || $inside > 1.0}] \
        [format "solver region %.1f%%, rest of the core %.1f%% of row area, gap %.1f points, limit %.0f" \
            [expr {100 * $inside}] [expr {100 * $rest}] [expr {100 * $gap}] [expr {100 * $band_density_gap}]]
}

# routing layers: settings within M1 to M7, and no shape of any net or pin above M7
set layer_faults {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    set layer [$tech findLayer [setting $name]]
    if {$layer eq "NULL" || $layer eq "" || [$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > $top_layer_level} {
        lappend layer_faults "$name [setting $name]"
    }
}
set high_shapes 0
set wire_opcodes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
    $::odb::dbWireDecoder_VWIRE]
proc above_top {layer} {
    if {[$layer getType] eq "CUT"} {
        set layer [$layer getUpperLayer]
    }
    return [expr {[$layer getRoutingLevel] > $::top_layer_level}]
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL" || $via eq ""} {
                    set via [$box getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[above_top $layer]} {
                incr high_shapes
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$opcode in $wire_opcodes && [above_top [$decoder getLayer]]} {
                incr high_shapes
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[above_top [$box getTechLayer]]} {
                incr high_shapes
            }
        }
    }
}
report_item "routing layers" [expr {[llength $layer_faults] > 0 || $high_shapes > 0}] \
    "[setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], $high_shapes shapes above M$top_layer_level [join $layer_faults {; }]"

# scan chains, from each scan_in port through scan inputs to a scan_out port
proc net_of {object} {
    set net [$object getNet]
    return [expr {$net eq "NULL" ? "" : $net}]
}
proc scan_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend sinks $iterm
        }
    }
    return $sinks
}
proc scan_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc chain_end {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [$bterm getName]
        }
    }
    return ""
}
# the net that carries the chain on, through up to depth buffers, inverters or lock-up latches; the latches
# passed are kept in ::step_latches
proc chain_step {net depth} {
    if {[chain_end $net] ne "" || [llength [scan_sinks $net]]} {
        return $net
    }
    if {$depth == 0} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|DLL)} $master] && [[$iterm getMTerm] getName] ne "CLK"} {
            set output [scan_output $inst]
            if {$output ne "" && [net_of $output] ne ""} {
                set found [chain_step [net_of $output] [expr {$depth - 1}]]
                if {$found ne ""} {
                    if {[string match DLL* $master]} {
                        lappend ::step_latches $inst
                    }
                    return $found
                }
            }
        }
    }
    return ""
}

proc cell_clocks {inst} {
    set clock_pin [sta::find_pin [$inst getName]/CLK]
    if {$clock_pin eq "NULL" || $clock_pin eq ""} {
        return ""
    }
    return [lsort [lmap clock [get_property $clock_pin clocks] {get_name $clock}]]
}

set claims [dict filter $settings script {name value} {
    expr {[string match -nocase *stitch* $name] || [string match -nocase *stitch* $value]}
}]
set chains {}
set chain_faults {}
set scan_inputs {}
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
        lappend scan_inputs $bterm
    }
}
foreach bterm $scan_inputs {
    set net [net_of $bterm]
    set members {}
    set latches {}
    set end ""
    set seen {}
    while {$net ne ""} {
        set ::step_latches {}
        set net [chain_step $net 4]
        if {$net eq "" || [dict exists $seen [$net getName]]} {
            break
        }
        dict set seen [$net getName] 1
        set end [chain_end $net]
        if {$end ne ""} {
            break
        }
        set sinks [scan_sinks $net]
        if {[llength $sinks] > 1} {
            lappend chain_faults "[$bterm getName] forks at [$net getName]"
            break
        }
        set inst [[lindex $sinks 0] getInst]
        lappend members $inst
        lappend latches $::step_latches
        set output [scan_output $inst]
        set net [expr {$output eq "" ? "" : [net_of $output]}]
    }
    if {[llength $members]} {
        dict set chains [$bterm getName] [list $end $members $latches]
    }
}
if {![dict size $chains]} {
    if {[dict size $claims]} {
        report_item chains 1 "not stitched, although the flow sets [dict keys $claims]"
    } else {
        puts "note chains: not stitched, no scan input reaches a scan flip-flop yet"
    }
} else {
    read_sdc $::env(SDC)
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SI] ne "NULL" && [[$inst getMaster] findMTerm SI] ne ""} {
            incr scan_flops
        }
    }
    set lengths {}
    set on_chains 0
    # a chain keeps to one clock tree, or passes to the next through a lock-up latch on the tree it leaves
    dict for {port chain} $chains {
        lassign $chain end members latches
        if {$end eq ""} {
            lappend chain_faults "$port reaches no scan output"
        }
        set previous ""
        foreach inst $members before $latches {
            set clocks [cell_clocks $inst]
            if {$clocks eq ""} {
                lappend chain_faults "[$inst getName] has no clock"
                continue
            }
            if {$previous ne "" && $clocks ne $previous} {
                if {[llength $before] != 1 || [cell_clocks [lindex $before 0]] ne $previous} {
                    lappend chain_faults "$port passes from $previous to $clocks without a lock-up latch on $previous"
                }
            } elseif {[llength $before]} {
                lappend chain_faults "$port has a latch within one clock tree"
            }
            set previous $clocks
        }
        lappend lengths [llength $members]
        incr on_chains [llength $members]
    }

    # every chain within a tenth of the mean length, since the longest sets the shift time
    set mean [expr {double($on_chains) / max(1, [dict size $chains])}]
    dict for {port chain} $chains {
        set length [llength [lindex $chain 1]]
        if {abs($length - $mean) > 0.1 * $mean} {
            lappend chain_faults [format "%s has %d flip-flops, over 10%% from the mean of %.1f" $port $length $mean]
        }
    }
    if {[dict size $chains] != [llength $scan_inputs]} {
        lappend chain_faults "[dict size $chains] of [llength $scan_inputs] scan inputs start a chain"
    }
    if {$on_chains != $scan_flops} {
        lappend chain_faults "[expr {$scan_flops - $on_chains}] scan flip-flops on no chain"
    }
    report_item chains [expr {[llength $chain_faults] > 0}] \
        "[dict size $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops,\
 [llength $chain_faults] faults [join [lrange $chain_faults 0 4] {; }]"
}

puts "floorplan check: [expr {$items - $failures}] of $items items pass"
if {$failures} {
    exit 1
}
