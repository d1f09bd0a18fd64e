# hold repair in the clock tree, global route and ECO stages pads only the ends that miss its margin; without
# this option the router also pads ends that meet the margin narrowly, which on r14 added 642 buffers in the ECO
# for two ends
HOLD_REPAIR_ARGS := -hold_missed_only

# the router evens out a standing clock tree with a command of its own, which the clock tree hook runs on the
# builder's tree before any repair; a round stands only where the worst slack does not suffer
CTS_EVEN_TREE := repair_clock_tree
