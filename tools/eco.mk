# the ECO's hold repair pads only the ends that miss its margin; without this option the router also pads ends
# that meet the margin narrowly, which on r14 added 642 buffers for two ends
ECO_HOLD_ARGS := -hold_missed_only
