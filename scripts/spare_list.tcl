set here [file dirname [file normalize [info script]]]
source $here/layout_views.tcl
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

# spare cells by group, in the order of their area and index
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\w+)_(\d+)_([a-z0-9]+)$} [$inst getName] -> area index kind]} {
        dict lappend groups [list $area $index] $inst
    }
}
if {![dict size $groups]} {
    error "$::env(DEF) holds no spare cell"
}

# a spare cell is in use once one of its signal pins is on a net other than its group's tie
proc in_use {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {![string match "*_low" [$net getName]]} {
            return 1
        }
    }
    return 0
}

set kinds_of_first {}
set used_cells 0
set used_area 0.0
set free_area 0.0
set cells [open $::env(CELLS) w]
puts $cells "# spare cells of [$block getName] from $::env(DEF), written by scripts/spare_list.tcl (make spare-list)"
puts $cells "# instance, master, lower left corner in um, orientation, status, fence, use"
set rows {}
set by_area {}
set used_by_area {}
set unplaced 0
foreach key [lsort -command {apply {{a b} {
        expr {[string compare [lindex $a 0] [lindex $b 0]] ? [string compare [lindex $a 0] [lindex $b 0]]
              : [lindex $a 1] - [lindex $b 1]}}}} [dict keys $groups]] {
    lassign $key area index
    set members [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $groups $key]]
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    set fences {}
    set kinds {}
    set used 0
    foreach inst $members {
        set master [$inst getMaster]
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
        if {[in_use $inst]} {
            incr used
            incr ::used_cells
            set ::used_area [expr {$::used_area + $cell_area}]
            set use used
        } else {
            set ::free_area [expr {$::free_area + $cell_area}]
            set use free
        }
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        set group [$inst getGroup]
        dict set fences [expr {$group in {NULL {}} ? "none" : [$group getName]}] 1
        lappend kinds "[regsub {^spare_\w+_\d+_} [$inst getName] {}] [[$inst getMaster] getName]"
        if {![$inst isPlaced]} {
            incr unplaced
        }
        lassign [$inst getLocation] x y
        puts $cells [format "%-30s %-22s %8s %8s %-3s %-6s %-12s %s" [$inst getName] [[$inst getMaster] getName] \
            [microns $x] [microns $y] [$inst getOrient] [$inst getPlacementStatus] [join [dict keys $fences] ,] $use]
    }
    set kinds [lsort $kinds]
    if {$kinds_of_first eq ""} {
        set kinds_of_first $kinds
    } elseif {$kinds ne $kinds_of_first} {
        lappend rows [list spare_${area}_$index "mix differs: [lmap kind $kinds {lindex $kind 0}]" "" "" ""]
    }
    lappend rows [list spare_${area}_$index $area [join [dict keys $fences] ,] "[microns $x0], [microns $y0]" \
        "[microns [expr {$x1 - $x0}]] x [microns [expr {$y1 - $y0}]]" $used]
    dict incr by_area $area
    dict incr used_by_area $area $used
}
close $cells

# reStructuredText tables, for the integration notes
proc simple_table {stream headings rows} {
    set widths [lmap heading $headings {string length $heading}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set line [join [lmap width $widths {format "%%-%ds" $width}] "  "]
    puts $stream $rule
    puts $stream [string trimright [format $line {*}$headings]]
    puts $stream $rule
    foreach row $rows {
        puts $stream [string trimright [format $line {*}$row]]
    }
    puts $stream $rule
}
set table [open $::env(TABLE) w]
puts $table ".. spare groups of [$block getName], written by scripts/spare_list.tcl (make spare-list) from"
puts $table "   [file tail $::env(DEF)]"
puts $table ""
puts $table "Every group holds [join [lmap kind $kinds_of_first {lindex $kind 1}] {, }]."
puts $table ""
simple_table $table {Area Groups "Cells in use"} [concat \
    [lmap {area count} $by_area {list $area $count [dict get $used_by_area $area]}] \
    [list [list total [dict size $groups] $used_cells]]]
puts $table ""
simple_table $table {Group Area Fence "Lower left (um)" "Size (um)" "In use"} $rows
close $table
puts "spare list: [dict size $groups] groups in [dict size $by_area] areas, $unplaced cells not placed,\
    $used_cells cells in use ([format %.2f $used_area] um2), [format %.2f $free_area] um2 free"
if {$unplaced || [llength $rows] != [dict size $groups]} {
    exit 1
}
