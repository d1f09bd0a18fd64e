# hold repair in the clock tree, global route and ECO stages pads only the ends that miss its margin; without
# this option the router also pads ends that meet the margin narrowly, which on r14 added 642 buffers in the ECO
# for two ends
HOLD_REPAIR_ARGS := -hold_missed_only
