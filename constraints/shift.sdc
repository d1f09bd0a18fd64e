# scan clock on the line clock pin
create_clock -name clk_f -period 4000 [get_ports clk_f]
set_clock_uncertainty -setup 120 [get_clocks clk_f]
set_clock_uncertainty -hold 8 [get_clocks clk_f]

# forwarded clocks, which carry clk_f through the divider gates held open
create_generated_clock -name clk_h_out -source [get_ports clk_f] -divide_by 1 [get_ports clk_h_out]
set_clock_uncertainty -setup 120 [get_clocks clk_h_out]
set_clock_uncertainty -hold 8 [get_clocks clk_h_out]

create_generated_clock -name clk_q_out -source [get_ports clk_f] -divide_by 1 [get_ports clk_q_out]
set_clock_uncertainty -setup 120 [get_clocks clk_q_out]
set_clock_uncertainty -hold 8 [get_clocks clk_q_out]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode selection
# shift mode: both divider gates are held open and the reset synchronizers are bypassed; scan_en stays free
# so that capture paths are timed as well as shift paths
set_case_analysis 1 [get_ports test_mode]

# derates: 10% on the macro, whose library has a typical corner only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# scan control and chains
set scan [at_mean_arrival clk_f]
set_input_delay {*}$scan -max 1000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$scan -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$scan -max 1000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# functional ports, captured and launched by clk_f in this mode
set_input_delay {*}$scan -max 1000 [get_ports {fr_tx_data* fr_tx_ctrl* fr_tx_valid* pma_rx_data*}]
set_input_delay {*}$scan -min 0 [get_ports {fr_tx_data* fr_tx_ctrl* fr_tx_valid* pma_rx_data*}]
set_output_delay {*}$scan -max 1000 [get_ports {fr_tx_ready* fr_rx_data* fr_rx_ctrl* fr_rx_valid* pma_tx_data*}]
set_output_delay {*}$scan -min 0 [get_ports {fr_tx_ready* fr_rx_data* fr_rx_ctrl* fr_rx_valid* pma_tx_data*}]

# asynchronous resets
# in shift mode rst_n and rst_link_n drive the internal resets directly and stay static while the chains
# shift; the bound keeps the reset tree within a quarter of the scan period
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n rst_link_n*}]
# the pins are held inactive through shift and capture, so they have no hold relation to clk_f
set_false_path -hold -from [get_ports {rst_n rst_link_n*}]
