# the port budgets count from the mean clock arrival, known only once the tree stands
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# scan_en is left free for the repairs, so that its paths into the scan enables get the hold cells that shift
# mode needs; the functional constraints hold it at 0
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_f] -max 200 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_f] -min 0 [get_ports scan_en]

# detailed routing took up to 30 ps of hold from the scan inputs, whose first cells are often clk_h or clk_q
# registers away from the mean clk_f arrival (r11), so their repair aims 40 ps above the flow's margin
set_input_delay {*}[at_mean_arrival clk_f] -min -40 [get_ports scan_in*]
estimate_parasitics -placement

# extraction reads hold at the macro ports about 15 ps shorter at the fast corner than the estimates do, so
# their hold repair aims 20 ps above the flow's margin; it stays in the stage constraints for the repair at
# global route
set_clock_uncertainty -hold 28 [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_32x46" *] -filter "name =~ *clk"]

repair_timing_helper -setup
repair_timing_helper -hold

# the last hold cell ahead of each shared macro input drives six pins, so its slew is mended and hold checked again
repair_design_helper
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
