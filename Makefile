TOP := adelboden_fec
PARAMETERS :=
RTL := $(sort $(wildcard rtl/*.v))
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc

BUILD := build
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(abspath $(BUILD)/flow)
RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/base
REPORTS := $(FLOW_WORK)/reports/asap7/$(TOP)/base
LOGS := $(FLOW_WORK)/logs/asap7/$(TOP)/base
PICTURE := runs/placed.png

# flip-flops without a scan twin or outside the main threshold voltage, small and hold-only cells, scan cells
# and clock gates stay out of synthesis
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN* DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL

include flow/floorplan.mk
include tools/tools.mk

FLOW_THREADS ?= 8
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) \
    OPENROAD_EXE=$(ROUTER_EXE) SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
    DONT_USE_CELLS='$(DONT_USE)' NUM_CORES=$(FLOW_THREADS) OUTLINE=$(abspath $(SYNTH_DIR)/outline.mk) \
    -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
FLOW_FILES := $(wildcard flow/*.tcl flow/*.mk) $(SDC_FUNC)

.PHONY: all synth floorplan place cts route finish picture early signoff clean
all: place

# synthesis
synth: $(NETLIST)

$(NETLIST): $(RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$@,$(SYNTH_DIR))
	python3 flow/netlist_area.py --netlist $@ --top $(TOP) --report $(SYNTH_DIR)/units.txt \
	    --outline $(SYNTH_DIR)/outline.mk

$(SYNTH_DIR)/outline.mk: $(NETLIST)

# layout: the flow's own stages, started from the synthesized netlist
floorplan: $(RESULTS)/2_floorplan.def

$(RESULTS)/2_floorplan.def: $(NETLIST) $(SYNTH_DIR)/outline.mk $(FLOW_FILES)
	rm -rf $(RESULTS) $(LOGS) $(REPORTS)
	mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC_FUNC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) floorplan
	STAGE=$(RESULTS)/2_floorplan $(ROUTER) flow/write_def.tcl > $(LOGS)/2_write_def.log

place: $(RESULTS)/3_place.def

$(RESULTS)/3_place.def: $(RESULTS)/2_floorplan.def
	$(FLOW) place
	STAGE=$(RESULTS)/3_place $(ROUTER) flow/write_def.tcl > $(LOGS)/3_write_def.log
	STAGE=$(RESULTS)/3_place SDC=$(abspath $(SDC_FUNC)) $(ROUTER) flow/placed_timing.tcl \
	    > $(REPORTS)/3_placed_timing.rpt
	tail -30 $(REPORTS)/3_placed_timing.rpt

# later stages are not set up yet
cts route finish signoff:
	@echo "$@: not set up yet" >&2; false

picture: $(PICTURE)

$(PICTURE): $(RESULTS)/3_place.def
	STAGE=$(RESULTS)/3_place PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

early: $(RESULTS)/3_place.def
	signoff run signoff/$(TOP).toml --early $(RESULTS)/3_place.def

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_WORK)
