# a placed standard cell moved into the notch, and a signal wire on M8 across the notch
set die [$block getDieArea]
set notch_x [expr {round([$die xMax] * 0.8)}]
set notch_y [expr {round([$die yMax] * 0.2)}]
set moved ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation $notch_x $notch_y
        set moved $inst
        break
    }
}
set net ""
if {$moved ne ""} {
    foreach iterm [$moved getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
        }
    }
}
if {$net eq ""} {
    error "no placed cell with an output net to move into the notch"
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
$encoder addPoint $notch_x $notch_y
$encoder addPoint [expr {$notch_x + 2000}] $notch_y
$encoder end
