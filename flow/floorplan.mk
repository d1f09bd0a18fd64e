# outline: a 2:1 rectangle with the southeast notch cut out, sized for this utilization of the L-shaped core
export FLOORPLAN_UTILIZATION = 0.52
export FLOORPLAN_ASPECT = 0.5
export NOTCH_WIDTH_SHARE = 0.35
export NOTCH_HEIGHT_SHARE = 0.40
export FLOORPLAN_MARGIN = 1.08

# outlines frozen at each level's RTL freeze (release 1.0 and 2.0), so that later RTL keeps the die
FROZEN_OUTLINE = $(if $(filter adelboden_fec3,$(TOP)),248.400 124.200,205.200 102.600)

# flip-flops that stay off the scan chains: the divider, the reset synchronizers and the link reset counters
export SCAN_EXCLUDE = u_clock_divider.* *u_reset_block.* *u_reset_link.* *link_hold* *link_count*

# cells the layout may use: those of synthesis, and in the derivative also the clock gates from ICGx4 up, which
# its clock tree sizes; synthesis keeps every clock gate out, and a gate on a macro clock pin stays ICGx4 or
# stronger. With the gates fixed at ICGx4 the derivative's clk_f tree reached 361 ps at SS against 350 (r22).
LAYOUT_DONT_USE = $(if $(filter adelboden_fec3,$(TOP)),$(patsubst ICG*,ICGx1_* ICGx2* ICGx3_*,$(DONT_USE)),$(DONT_USE))
