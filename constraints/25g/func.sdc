# line clock of the 25G grade: 1,289.0625 MHz (the 25.78125 Gbit/s lane rate over 20); uncertainties, port budgets
# and every other line are those of func.sdc, the 24G grade
create_clock -name clk_f -period 775.8 [get_ports clk_f]
set_clock_uncertainty -setup 25 [get_clocks clk_f]
set_clock_uncertainty -hold 8 [get_clocks clk_f]

# divided clocks: clock gates pass one clk_f pulse in two and one in four. The leading * lets one pattern find
# the divider at the top of the two-link block and inside u_fec of the three-link top
create_generated_clock -name clk_h -source [get_ports clk_f] -edges {1 2 5} \
    [get_pins *u_clock_divider.u_gate_h.u_icg/GCLK]
set_clock_uncertainty -setup 49 [get_clocks clk_h]
set_clock_uncertainty -hold 8 [get_clocks clk_h]

create_generated_clock -name clk_q -source [get_ports clk_f] -edges {1 2 9} \
    [get_pins *u_clock_divider.u_gate_q.u_icg/GCLK]
set_clock_uncertainty -setup 99 [get_clocks clk_q]
set_clock_uncertainty -hold 8 [get_clocks clk_q]

# forwarded clocks
create_generated_clock -name clk_h_out -source [get_pins *u_clock_divider.u_gate_h.u_icg/GCLK] \
    -divide_by 1 [get_ports clk_h_out]
set_clock_uncertainty -setup 49 [get_clocks clk_h_out]
set_clock_uncertainty -hold 8 [get_clocks clk_h_out]

create_generated_clock -name clk_q_out -source [get_pins *u_clock_divider.u_gate_q.u_icg/GCLK] \
    -divide_by 1 [get_ports clk_q_out]
set_clock_uncertainty -setup 99 [get_clocks clk_q_out]
set_clock_uncertainty -hold 8 [get_clocks clk_q_out]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode selection
# functional mode: the divider gates follow their enables and the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan multiplexers and the clock gates' test enables are off
set_case_analysis 0 [get_ports scan_en]

# derates: 10% on the macro, whose library has a typical corner only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# framer interface on clk_h
set framer [at_mean_arrival clk_h]
set_input_delay {*}$framer -max 820 [get_ports {fr_tx_data* fr_tx_ctrl* fr_tx_valid*}]
set_input_delay {*}$framer -min 0 [get_ports {fr_tx_data* fr_tx_ctrl* fr_tx_valid*}]
set_output_delay {*}$framer -max 820 [get_ports {fr_tx_ready* fr_rx_data* fr_rx_ctrl* fr_rx_valid*}]
set_output_delay {*}$framer -min 0 [get_ports {fr_tx_ready* fr_rx_data* fr_rx_ctrl* fr_rx_valid*}]

# pma interface on clk_q
set pma [at_mean_arrival clk_q]
set_input_delay {*}$pma -max 1480 [get_ports pma_rx_data*]
set_input_delay {*}$pma -min 0 [get_ports pma_rx_data*]
set_output_delay {*}$pma -max 1480 [get_ports pma_tx_data*]
set_output_delay {*}$pma -min 0 [get_ports pma_tx_data*]

# scan ports, idle in this mode but timed like the others from the mean clk_f arrival
set scan [at_mean_arrival clk_f]
set_input_delay {*}$scan -max 200 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -max 200 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# asynchronous resets
# rst_n and rst_link_n assert asynchronously into the capture synchronizers; the bound keeps the pin to
# stage delay within one clk_f period so that every stage sees the assertion in the same cycle
set_max_delay -ignore_clock_latency 775.8 -from [get_ports {rst_n rst_link_n*}]
# the synchronizers resolve the release, so the pins have no hold relation to clk_f
set_false_path -hold -from [get_ports {rst_n rst_link_n*}]
