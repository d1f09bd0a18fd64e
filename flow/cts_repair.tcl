# the builder can leave its tree over its own skew bound (89 ps between clk_f and clk_h sinks at three links,
# against 60), and the hold repair pays for that on every crossing, so the tree is evened out first, each round
# kept only where the worst slack does not suffer
{*}$::env(CTS_EVEN_TREE)

source [file join [file dirname [info script]] clock_fences.tcl]

# the port budgets count from the mean clock arrival, known only once the tree stands
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# scan_en is left free for the repairs, so that its paths into the scan enables get the hold cells that shift
# mode needs; the functional constraints hold it at 0
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_f] -max 200 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_f] -min 0 [get_ports scan_en]

estimate_parasitics -placement

# the scan chains take the order that the clock arrivals of the tree suggest, before any hold repair
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

# flip-flops with wide setup slack take the RVT flavour, which spends about 5% less energy an edge at TT and
# launches about 30 ps later at SS, so the hold repair below needs fewer cells as well. A flip-flop swaps where
# every path through it has the slack that keeps its clock's worst path of release 1.0 (17, 87 and 180 ps) with
# both ends swapped (38 ps), and 20 ps more for the estimates
set swap_slack {clk_f 75 clk_h 145 clk_q 240}
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH.*_ASAP7_75t)_L$} $master -> base]} {
        continue
    }
    set clocks [get_property [sta::find_pin [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1} {
        continue
    }
    set slack inf
    foreach pin {D QN} {
        set pin_slack [get_property [sta::find_pin [$inst getName]/$pin] slack_max]
        if {$pin_slack ne "INF" && $pin_slack ne ""} {
            set slack [expr {min($slack, $pin_slack)}]
        }
    }
    if {$slack > [dict get $swap_slack [get_name [lindex $clocks 0]]]} {
        $inst swapMaster [[ord::get_db] findMaster ${base}_R]
        incr swapped
    }
}
puts "flip-flops swapped to RVT: $swapped"
estimate_parasitics -placement

# the macro has a typical timing view only, so its inputs keep 10 ps of hold above the constraints' 8 ps in the
# repairs before routing; the extra stays in the stage constraints for the repair at global route, and the ECO
# repairs what is left on the extracted routes
set_clock_uncertainty -hold 18 [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_32x46" *] -filter "name =~ *clk"]

repair_timing_helper -setup

# the kit's hold buffers, which the platform's dont-use pattern bars, are freed for hold repair alone; ends that
# meet the margin get no padding, since the ECO repairs hold on the extracted routes
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells

source [file join [file dirname [info script]] macro_hold.tcl]
pad_macro_inputs $::env(HOLD_SLACK_MARGIN) placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -verbose

# the last hold cell ahead of each shared macro input drives six pins, so its slew is mended and hold checked again
set_dont_use $hold_cells
repair_design_helper
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -verbose
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
