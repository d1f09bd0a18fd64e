# clk_h_out moved by four tracks of its layer along its edge, so it keeps its side but leaves its table position
set port [$block findBTerm clk_h_out]
if {$port eq "NULL"} {
    error "no port clk_h_out"
}
set die [$block getDieArea]
foreach bpin [$port getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set shift [expr {4 * [$layer getPitch]}]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    odb::dbBox_destroy $box
    if {$y1 == [$die yMax] || $y0 == [$die yMin]} {
        odb::dbBox_create $bpin $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1
    } else {
        odb::dbBox_create $bpin $layer $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]
    }
}
puts "bad copy: clk_h_out moved [expr {double($shift) / $dbu}] um along its edge on [$layer getName]"
