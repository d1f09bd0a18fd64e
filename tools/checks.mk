# the project's own simulations, run by the four-state simulator

CHECKS_DIR := $(BUILD)/checks

# link count of the level, given to the benches as the define LINKS: 3 for the derivative adelboden_fec3
CHECKS_LINKS ?= $(if $(filter adelboden_fec3,$(TOP)),3,2)

.PHONY: xstate
xstate:
	mkdir -p $(CHECKS_DIR)/xstate
	$(SIMULATOR) sim $(RTL) tb/models/*.v tb/xstate_tb.sv --top xstate_tb -DLINKS=$(CHECKS_LINKS) \
	    --cache $(CHECKS_DIR)/xstate/cache \
	    > $(CHECKS_DIR)/xstate/xstate.log 2>&1 || (tail -20 $(CHECKS_DIR)/xstate/xstate.log; false)
	grep -q '^XSTATE PASS$$' $(CHECKS_DIR)/xstate/xstate.log || (tail -20 $(CHECKS_DIR)/xstate/xstate.log; false)
	grep '^XSTATE' $(CHECKS_DIR)/xstate/xstate.log

# kit cell models for the netlist runs, one copy a threshold voltage, made outside the repository at run time
CELL_MODEL_DIR := $(CHECKS_DIR)/cells
KIT_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

$(CELL_MODEL_DIR)/stamp: $(KIT_MODELS)
	mkdir -p $(CELL_MODEL_DIR)
	for model in $(KIT_MODELS); do \
	    name=$$(basename $$model .v); \
	    cp $$model $(CELL_MODEL_DIR)/$$name.v; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(CELL_MODEL_DIR)/$${name}_L.v; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(CELL_MODEL_DIR)/$${name}_SL.v; \
	done
	touch $@

# the same test on the final netlist, with the kit's cell models
XSTATE_NETLIST ?= $(RESULTS)/6_final.v

.PHONY: xstate-netlist
xstate-netlist: $(CELL_MODEL_DIR)/stamp
	mkdir -p $(CHECKS_DIR)/xstate_netlist
	$(SIMULATOR) sim -nospecify $(XSTATE_NETLIST) $(CELL_MODEL_DIR)/*.v tb/models/fakeregfile_32x46.v tb/xstate_tb.sv \
	    --top xstate_tb -DLINKS=$(CHECKS_LINKS) --cache $(CHECKS_DIR)/xstate_netlist/cache \
	    > $(CHECKS_DIR)/xstate_netlist/xstate.log 2>&1 || (tail -20 $(CHECKS_DIR)/xstate_netlist/xstate.log; false)
	grep -q '^XSTATE PASS$$' $(CHECKS_DIR)/xstate_netlist/xstate.log || (tail -20 $(CHECKS_DIR)/xstate_netlist/xstate.log; false)
	grep '^XSTATE' $(CHECKS_DIR)/xstate_netlist/xstate.log

# scan shift through every chain of the final netlist, in shift mode
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_CHAINS ?= $(RESULTS)/scan_chains.txt

.PHONY: scan-shift
scan-shift: $(CELL_MODEL_DIR)/stamp
	mkdir -p $(CHECKS_DIR)/scan
	python3 scripts/scan_chain_header.py $(SCAN_CHAINS) $(CHECKS_DIR)/scan/scan_chains.svh
	$(SIMULATOR) sim -nospecify -I$(CHECKS_DIR)/scan $(SCAN_NETLIST) $(CELL_MODEL_DIR)/*.v \
	    tb/models/fakeregfile_32x46.v tb/scan_shift_tb.sv --top scan_shift_tb -DLINKS=$(CHECKS_LINKS) \
	    --cache $(CHECKS_DIR)/scan/cache \
	    > $(CHECKS_DIR)/scan/scan.log 2>&1 || (tail -20 $(CHECKS_DIR)/scan/scan.log; false)
	grep -q '^SCAN PASS$$' $(CHECKS_DIR)/scan/scan.log || (grep SCAN $(CHECKS_DIR)/scan/scan.log | head -20; false)
	grep '^SCAN' $(CHECKS_DIR)/scan/scan.log
