set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

# spare masters by kind, in the main threshold voltage
set mix {}
foreach master_name $::env(SPARE_MIX) {
    set master [$db findMaster ${master_name}_ASAP7_75t_L]
    if {$master eq "NULL" || $master eq ""} {
        error "spare master $master_name is not in the libraries"
    }
    dict set mix [string tolower [regsub {x\d.*$} $master_name {}]] $master
}
if {[llength [lsearch -all -glob [dict keys $mix] sdf*]]} {
    error "a spare flip-flop with a scan pin would join the chains"
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# link columns north of the band, split in the middle of the channels between the stacks of neighbouring links
set link_pattern {gen_link\\?\[(\d+)\\?\]\.}
set stack_span {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [regexp $link_pattern [$inst getName] -> link]} {
        set box [$inst getBBox]
        if {![dict exists $stack_span $link]} {
            dict set stack_span $link [list [$box xMin] [$box xMax]]
        }
        lassign [dict get $stack_span $link] west east
        dict set stack_span $link [list [expr {min($west, [$box xMin])}] [expr {max($east, [$box xMax])}]]
    }
}
set links [dict size $stack_span]
if {$links == 0} {
    error "no macro stack of any link"
}
set column_bounds [list [$core xMin]]
for {set link 1} {$link < $links} {incr link} {
    set before [lindex [dict get $stack_span [expr {$link - 1}]] 1]
    set after [lindex [dict get $stack_span $link] 0]
    lappend column_bounds [expr {($before + $after) / 2}]
}
lappend column_bounds [$core xMax]

# fenced areas, whose spares join the fence's group
set fenced {}
foreach group [$block getGroups] {
    if {[string match south_link* [$group getName]] || [$group getName] eq "solver"} {
        dict set fenced [$group getName] $group
    }
}

proc physical_only {master} {
    return [expr {[$master getType] ne "CORE" || [string match TAP* [$master getName]]}]
}

# placed logic by area
set cells {}
dict for {name group} $fenced {
    dict set cells $name {}
    foreach inst [$group getInsts] {
        set master [$inst getMaster]
        if {[physical_only $master]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend cells $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [expr {double([$master getWidth]) * [$master getHeight]}]]
    }
}
for {set link 0} {$link < $links} {incr link} {
    dict set cells north_link$link {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master] || [$inst getGroup] ni {NULL {}} || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    for {set link 0} {$x >= [lindex $column_bounds [expr {$link + 1}]] && $link < $links - 1} {incr link} {}
    dict lappend cells north_link$link [list $x [expr {([$box yMin] + [$box yMax]) / 2}] \
        [expr {double([$master getWidth]) * [$master getHeight]}]]
}

# groups per area, in proportion to cell area and at least one each
set total_groups $::env(SPARE_GROUPS)
set weights {}
set total_area 0.0
dict for {name list} $cells {
    set area 0.0
    foreach cell $list {
        set area [expr {$area + [lindex $cell 2]}]
    }
    if {$area == 0} {
        error "spare area $name holds no placed cell"
    }
    dict set weights $name $area
    set total_area [expr {$total_area + $area}]
}
if {$total_groups < [dict size $weights]} {
    error "SPARE_GROUPS is $total_groups, fewer than the [dict size $weights] areas"
}
set counts {}
set fractions {}
set given 0
dict for {name area} $weights {
    set share [expr {$total_groups * $area / $total_area}]
    set count [expr {max(1, int($share))}]
    dict set counts $name $count
    lappend fractions [list $name [expr {$share - int($share)}]]
    incr given $count
}
foreach entry [lsort -real -decreasing -index 1 $fractions] {
    if {$given >= $total_groups} {
        break
    }
    dict incr counts [lindex $entry 0]
    incr given
}

# free row for a group
proc spare_row {x y} {
    lassign $::spare_grid core_x core_y site_width row_height
    return [list [expr {$core_x + (($x - $core_x) / $site_width) * $site_width}] \
        [expr {$core_y + (($y - $core_y) / $row_height) * $row_height}]]
}
proc spare_row_free {x y blocked} {
    lassign [spare_row $x $y] x0 y0
    set x1 [expr {$x0 + $::spare_group_width}]
    set y1 [expr {$y0 + [lindex $::spare_grid 3]}]
    set on_row 0
    if {[dict exists $::spare_rows $y0]} {
        foreach span [dict get $::spare_rows $y0] {
            if {[lindex $span 0] <= $x0 && $x1 <= [lindex $span 1]} {
                set on_row 1
            }
        }
    }
    if {!$on_row} {
        return 0
    }
    foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 0
        }
    }
    return 1
}

# An area is halved along its longer side by cell area until each part takes one group, which stands at the
# cell nearest to the part's centre. Only a cell with a free row will do, because global placement leaves cells
# on the macros, and a group put there was split round the stack by the legalizer.
proc spare_sites {cells count blocked} {
    if {$count == 1} {
        set sum_x 0.0
        set sum_y 0.0
        set sum 0.0
        foreach cell $cells {
            lassign $cell x y area
            set sum_x [expr {$sum_x + $x * $area}]
            set sum_y [expr {$sum_y + $y * $area}]
            set sum [expr {$sum + $area}]
        }
        set centre_x [expr {$sum_x / $sum}]
        set centre_y [expr {$sum_y / $sum}]
        set ranked [lsort -real -index 2 [lmap cell $cells {
            list {*}[lrange $cell 0 1] [expr {abs([lindex $cell 0] - $centre_x) + abs([lindex $cell 1] - $centre_y)}]
        }]]
        foreach cell $ranked {
            if {[spare_row_free {*}[lrange $cell 0 1] $blocked]} {
                return [list [lrange $cell 0 1]]
            }
        }
        return [list [lrange [lindex $ranked 0] 0 1]]
    }
    set xs [lmap cell $cells {lindex $cell 0}]
    set ys [lmap cell $cells {lindex $cell 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $cells]
    set first [expr {$count / 2}]
    set total 0.0
    foreach cell $sorted {
        set total [expr {$total + [lindex $cell 2]}]
    }
    set goal [expr {$total * $first / $count}]
    set sum 0.0
    set split 0
    foreach cell $sorted {
        set sum [expr {$sum + [lindex $cell 2]}]
        incr split
        if {$sum >= $goal} {
            break
        }
    }
    set split [expr {max($first, min($split, [llength $sorted] - ($count - $first)))}]
    return [concat [spare_sites [lrange $sorted 0 $split-1] $first $blocked] \
                   [spare_sites [lrange $sorted $split end] [expr {$count - $first}] $blocked]]
}

# groups in a row each, every input and the flip-flop's clock on the group's own tie cell
set ::spare_grid [list [$core xMin] [$core yMin] $site_width $row_height]
set ::spare_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set ::spare_group_width [$tie_master getWidth]
dict for {kind master} $mix {
    incr ::spare_group_width [$master getWidth]
}
set fence_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend fence_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# detailed placement legalizes the groups, inside the fence where they joined one
set record [open $::env(RESULTS_DIR)/spare_groups.txt w]
puts $record "# spare groups placed after global placement by flow/spare_cells.tcl"
puts $record "# area index x y (um, at global placement) cells"
set added 0
set added_area 0.0
dict for {name count} $counts {
    set index 0
    set blocked [expr {[dict exists $fenced $name] ? {} : $fence_boxes}]
    # a north group stands wholly inside its link's column, a micron clear of each side, because the group's
    # flip-flop is left free and the legalizer moved one across the column's edge
    if {[regexp {^north_link(\d+)$} $name -> link]} {
        set margin [expr {$dbu}]
        set west [expr {[lindex $column_bounds $link] + $margin}]
        set east [expr {[lindex $column_bounds [expr {$link + 1}]] - $margin}]
        lappend blocked [list [$core xMin] [$core yMin] $west [$core yMax]] [list $east [$core yMin] [$core xMax] [$core yMax]]
    }
    foreach site [spare_sites [dict get $cells $name] $count $blocked] {
        lassign [spare_row {*}$site] x y
        set prefix spare_${name}_$index
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
        # the net takes a name of its own, because with the tie cell's name its parasitics were not annotated
        set tie_net [odb::dbNet_create $block ${prefix}_low]
        $tie_net setSigType SIGNAL
        [$tie findITerm L] connect $tie_net
        set members [list $tie]
        dict for {kind master} $mix {
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            lappend members $inst
        }
        foreach inst $members {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + [[$inst getMaster] getWidth]}]
            # the flip-flop stays free, because a dont_touch flip-flop stops the clock tree builder
            if {![[$inst getMaster] isSequential]} {
                $inst setDoNotTouch 1
            }
            if {[dict exists $fenced $name]} {
                [dict get $fenced $name] addInst $inst
            }
            set added_area [expr {$added_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
        }
        puts $record [format "%s %d %.3f %.3f %s" $name $index [expr {double([lindex $site 0]) / $dbu}] \
            [expr {double([lindex $site 1]) / $dbu}] [lmap inst $members {[$inst getMaster] getName}]]
        incr added [llength $members]
        incr index
    }
    puts [format "spare groups, %s: %d for %.0f um2 of cells" $name $count [expr {[dict get $weights $name] / $dbu / $dbu}]]
}
close $record
puts [format "spare groups: %d with %d cells, %.1f um2" $total_groups $added [expr {$added_area / $dbu / $dbu}]]

global_connect
