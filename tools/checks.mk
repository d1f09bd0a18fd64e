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

# hold run of the level's bench on its synthesized and final netlists, from three random start states and from
# all ones, as the sign-off's gate-level runs do for the design's own runs; the bench and the clk_f period are the
# ones that the level's design file names
HOLD_DESIGN := designs/$(LEVEL).json
HOLD_BENCH ?= $(shell python3 -c 'import json, sys; print(*[f for f in json.load(open(sys.argv[1]))["bench"]["files"] if f.endswith(".sv")])' $(HOLD_DESIGN) 2>/dev/null)
HOLD_PERIOD_NS ?= $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(HOLD_DESIGN) 2>/dev/null)
HOLD_SYNTH_NETLIST ?= $(NETLIST)
HOLD_FINAL_NETLIST ?= $(RESULTS)/6_final.v
HOLD_TIMEOUT ?= 3600
HOLD_DIR := $(CHECKS_DIR)/hold
HOLD_SOURCES := $(if $(GRADE_LEVEL),grade-copy,$(if $(ECO_LEVEL),eco-copy-locked))

# a random start runs the whole bench in two states and gets one thread: the simulator keeps such a run on one
# core, so the eight runs go side by side with make -j
HOLD_STARTS := seed1 seed2 seed3 ones
hold_two_state = $(if $(filter ones,$(1)),1,random:$(patsubst seed%,%,$(1)))
hold_seed = $(if $(filter ones,$(1)),1,$(patsubst seed%,%,$(1)))

# hold_rule VIEW NETLIST START: one run, which passes only on the simulator's exit 0 with BENCH PASS as the bench's
# last verdict and no failure printed
define hold_rule
.PHONY: hold-run-$(1)-$(3)
hold-run-$(1)-$(3): $(CELL_MODEL_DIR)/stamp $(HOLD_SOURCES)
	@test -n "$$(HOLD_BENCH)" || (echo "hold-run: no bench in $$(HOLD_DESIGN)"; false)
	@test -n "$$(HOLD_PERIOD_NS)" || (echo "hold-run: no clk_f period in $$(HOLD_DESIGN)"; false)
	@test -f $(2) || (echo "hold-run: no netlist $(2)"; false)
	rm -rf $(HOLD_DIR)/$(1)/$(3).log $(HOLD_DIR)/$(1)/cache_$(3)
	mkdir -p $(HOLD_DIR)/$(1)
	timeout $(HOLD_TIMEOUT) $(SIMULATOR) sim -nospecify $(2) $(CELL_MODEL_DIR)/*.v tb/models/fakeregfile_32x46.v \
	    $$(HOLD_BENCH) --top adelboden_fec_tb -DLINKS=$(CHECKS_LINKS) +test=hold +period_ns=$$(HOLD_PERIOD_NS) \
	    --two-state=$(call hold_two_state,$(3)) --two-state-module adelboden_fec_tb --seed $(call hold_seed,$(3)) \
	    --threads 1 --build-threads 1 --cache $(HOLD_DIR)/$(1)/cache_$(3) \
	    > $(HOLD_DIR)/$(1)/$(3).log 2>&1; \
	status=$$$$?; \
	verdict=$$$$(grep -E '^BENCH (PASS|FAIL)' $(HOLD_DIR)/$(1)/$(3).log | tail -n 1); \
	if [ $$$$status -ne 0 ] || [ "$$$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(HOLD_DIR)/$(1)/$(3).log; then \
	    tail -n 20 $(HOLD_DIR)/$(1)/$(3).log; echo "hold-run: $(1) netlist from $(3) failed (exit $$$$status)"; exit 1; \
	fi; \
	echo "hold-run: $(1) netlist $(2) from $(3): $$$$(grep -E '^hold: [0-9]+ exact' $(HOLD_DIR)/$(1)/$(3).log), $$$$verdict"
endef

$(foreach start,$(HOLD_STARTS),$(eval $(call hold_rule,synth,$(HOLD_SYNTH_NETLIST),$(start))))
$(foreach start,$(HOLD_STARTS),$(eval $(call hold_rule,final,$(HOLD_FINAL_NETLIST),$(start))))

.PHONY: hold-run hold-run-synth hold-run-final
hold-run-synth: $(addprefix hold-run-synth-,$(HOLD_STARTS))
hold-run-final: $(addprefix hold-run-final-,$(HOLD_STARTS))
hold-run: hold-run-synth hold-run-final
