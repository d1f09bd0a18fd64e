# outline: a 2:1 rectangle with the southeast notch cut out, sized for this utilization of the L-shaped core
export FLOORPLAN_UTILIZATION = 0.52
export FLOORPLAN_ASPECT = 0.5
export NOTCH_WIDTH_SHARE = 0.35
export NOTCH_HEIGHT_SHARE = 0.40
export FLOORPLAN_MARGIN = 1.08

# flip-flops that stay off the scan chains: the divider, the reset synchronizers and the link reset counters
export SCAN_EXCLUDE = u_clock_divider.* *u_reset_block.* *u_reset_link.* *link_hold* *link_count*
