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
include ci.mk
include reports.mk
include tools/checks.mk
include tools/decode.mk
include tools/relock.mk
include views.mk

FLOW_THREADS ?= 8
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) \
    OPENROAD_EXE=$(ROUTER_EXE) SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
    DONT_USE_CELLS='$(DONT_USE)' NUM_CORES=$(FLOW_THREADS) OUTLINE=$(abspath $(SYNTH_DIR)/outline.mk) \
    -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
FLOOR_FILES := $(addprefix flow/,config.mk floorplan.mk floorplan.tcl macros.tcl regions.tcl taps.tcl pdn.tcl scan_swap.tcl) $(SDC_FUNC)

.PHONY: all synth floorplan place cts route finish picture early slack signoff clean
all: place

# synthesis
synth: $(NETLIST) $(SYNTH_DIR)/outline.mk

$(NETLIST): $(RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$@,$(SYNTH_DIR))

# outline from the cell area, with the scan twins that replace the flip-flops after the floorplan
$(SYNTH_DIR)/outline.mk: $(NETLIST) flow/netlist_area.py flow/floorplan.mk
	python3 flow/netlist_area.py --netlist $< --top $(TOP) --report $(SYNTH_DIR)/units.txt --outline $@

# layout: the flow's own stages, started from the synthesized netlist
floorplan: $(RESULTS)/2_floorplan.def

$(RESULTS)/2_floorplan.def: $(NETLIST) $(SYNTH_DIR)/outline.mk $(FLOOR_FILES)
	rm -rf $(RESULTS) $(LOGS) $(REPORTS)
	mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC_FUNC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) floorplan
	STAGE=$(RESULTS)/2_floorplan $(ROUTER) flow/write_def.tcl > $(LOGS)/2_write_def.log

place: $(RESULTS)/3_place.def

$(RESULTS)/3_place.def: $(RESULTS)/2_floorplan.def flow/scan_stitch.tcl
	$(FLOW) do-place
	$(call stage_views,3_place,placement,0)

# later stages restart from the saved database of the stage before
cts: $(RESULTS)/4_cts.def

$(RESULTS)/4_cts.def: $(RESULTS)/3_place.def flow/cts_repair.tcl flow/parasitics.tcl
	$(FLOW) do-cts
	$(call stage_views,4_cts,placement,1)

route: $(RESULTS)/5_route.def

$(RESULTS)/5_route.def: $(RESULTS)/4_cts.def
	$(FLOW) do-grt
	$(call stage_views,5_1_grt,global_routing,1)
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_views,5_route,extract,1)

finish: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.def
	$(FLOW) do-finish
	$(FLOW) do-gds
	$(call stage_timing,6_final,extract,1)

# DEF of a stage and its timing at the slow and fast corners: stage, parasitics, clock tree built
define stage_views
	STAGE=$(RESULTS)/$(1) $(ROUTER) flow/write_def.tcl > $(LOGS)/$(1)_write_def.log
	$(call stage_timing,$(1),$(2),$(3))
endef

define stage_timing
	for corner in slow fast; do \
	    STAGE=$(RESULTS)/$(1) SDC=$(abspath $(SDC_FUNC)) CORNER=$$corner PARASITICS=$(2) TREE=$(3) \
	    FLOW_HOME=$(FLOW_HOME) $(ROUTER) flow/stage_timing.tcl > $(REPORTS)/$(1)_timing_$$corner.rpt || exit 1; \
	done
	sed -n '/^corner/,/^$$/p' $(REPORTS)/$(1)_timing_slow.rpt $(REPORTS)/$(1)_timing_fast.rpt
endef

picture: $(PICTURE)

$(PICTURE): $(RESULTS)/3_place.def
	STAGE=$(RESULTS)/3_place PICTURE=$(abspath $@) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

early: $(RESULTS)/3_place.def
	signoff run signoff/$(TOP).toml --early $(RESULTS)/3_place.def

# timing and electrical checks of the routed layout, a few minutes between layouts
slack: $(RESULTS)/6_final.gds
	signoff run signoff/$(TOP).toml --only slack,electrical --out $(BUILD)/signoff_slack

# the whole sign-off, then the project's own checks of what it does not measure
signoff: $(RESULTS)/6_final.gds
	signoff run signoff/$(TOP).toml
	$(MAKE) --no-print-directory xstate scan-shift decode-test clock-report vt-share ci-floorplan

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_WORK)
