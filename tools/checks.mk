# the project's own simulations, run by the four-state simulator

CHECKS_DIR := $(BUILD)/checks

.PHONY: xstate
xstate:
	mkdir -p $(CHECKS_DIR)/xstate
	$(SIMULATOR) sim $(RTL) tb/models/*.v tb/xstate_tb.sv --top xstate_tb --cache $(CHECKS_DIR)/xstate/cache \
	    > $(CHECKS_DIR)/xstate/xstate.log 2>&1 || (tail -20 $(CHECKS_DIR)/xstate/xstate.log; false)
	grep -q '^XSTATE PASS$$' $(CHECKS_DIR)/xstate/xstate.log || (tail -20 $(CHECKS_DIR)/xstate/xstate.log; false)
	grep '^XSTATE' $(CHECKS_DIR)/xstate/xstate.log
