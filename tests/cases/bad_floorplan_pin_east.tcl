# clk_f moved from the notch's west face to the middle of the east edge
set die [$block getDieArea]
foreach bpin [[$block findBTerm clk_f] getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box dx]
    set height [$box dy]
    odb::dbBox_destroy $box
    set y [expr {[$die yMax] / 2}]
    odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
}
