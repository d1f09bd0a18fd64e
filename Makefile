# the level built: the released two-link block, the three-link derivative, whose top holds the two-link top
# with LINKS = 3, the derivative with the counter hold (release 2.2), or its 25G speed grade; each has its own
# build folder, the two-link block the folder it always had
LEVELS := adelboden_fec adelboden_fec3 adelboden_fec3_eco1 adelboden_fec3_25g
# speed grades of the derivative: its top at other clocks, built from the patched copy of release 2.2, so that
# they carry its function
GRADE_LEVELS := adelboden_fec3_25g
# revisions of the derivative built from patched copies of its sources (eco/eco.mk)
ECO_LEVELS := adelboden_fec3_eco1

# finish, signoff and views with no LEVEL given build every level in turn; every other target takes the
# two-link block unless LEVEL says otherwise
BOTH_LEVELS := $(if $(filter undefined,$(origin LEVEL)),$(filter finish signoff views,$(MAKECMDGOALS)))
LEVEL ?= adelboden_fec
TOP := $(if $(filter $(ECO_LEVELS) $(GRADE_LEVELS),$(LEVEL)),adelboden_fec3,$(LEVEL))
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is one of $(LEVELS))
endif
BUILD := $(if $(filter adelboden_fec,$(LEVEL)),build,build/$(LEVEL))
ECO_LEVEL := $(filter $(ECO_LEVELS),$(LEVEL))
GRADE_LEVEL := $(filter $(GRADE_LEVELS),$(LEVEL))
# the sign-off configuration of the level
CONFIG := $(LEVEL)

# pictures and the spare table of a speed grade go to files of its own
ifneq ($(GRADE_LEVEL),)
README_PICTURE := doc/layout_fec3_25g.png
UNITS_PICTURE := doc/layout_units_fec3_25g.png
SPARE_TABLE := doc/spare_groups_fec3_25g.rst
endif

PARAMETERS :=
RTL := $(sort $(wildcard rtl/*.v)) $(if $(filter adelboden_fec3,$(TOP)),rtl/derivative/adelboden_fec3.v)
# constraints of the two modes: each speed grade has a folder of its own, whose shift mode is the common one
SDC_DIR := $(if $(GRADE_LEVEL),constraints/25g,constraints)
SDC_FUNC := $(SDC_DIR)/func.sdc
SDC_SHIFT := $(SDC_DIR)/shift.sdc
# pin table: every level of the three-link derivative places each pin at its position in release 2.1's routed
# DEF before global placement
PIN_TABLE := $(if $(filter adelboden_fec3,$(TOP)),flow/pins_fec3.tsv)
# flow settings of the grade, which flow/config.mk takes after its own
GRADE_CONFIG := $(if $(GRADE_LEVEL),flow/config_25g.mk)

SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(abspath $(BUILD)/flow)
VARIANT := base
RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/$(VARIANT)
REPORTS := $(FLOW_WORK)/reports/asap7/$(TOP)/$(VARIANT)
LOGS := $(FLOW_WORK)/logs/asap7/$(TOP)/$(VARIANT)
PICTURE := runs/placed.png

# flip-flops without a scan twin or outside the main threshold voltage, small and hold-only cells, scan cells
# and clock gates stay out of synthesis
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN* DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL

include flow/floorplan.mk
include tools/tools.mk
include tools/eco.mk
include ci.mk
include reports.mk
include tools/checks.mk
include tools/decode.mk
include tools/relock.mk
include tools/hunt.mk
include views.mk

FLOW_THREADS ?= 8
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) DESIGN_NAME=$(TOP) WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) \
    OPENROAD_EXE=$(ROUTER_EXE) SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
    DONT_USE_CELLS='$(LAYOUT_DONT_USE)' NUM_CORES=$(FLOW_THREADS) OUTLINE=$(abspath $(SYNTH_DIR)/outline.mk) \
    HOLD_REPAIR_ARGS='$(HOLD_REPAIR_ARGS)' CTS_EVEN_TREE='$(CTS_EVEN_TREE)' \
    $(if $(PIN_TABLE),PIN_TABLE=$(abspath $(PIN_TABLE))) \
    $(if $(GRADE_LEVEL),SDC_FILE=$(abspath $(SDC_FUNC)) FUNC_SDC=$(abspath $(SDC_FUNC)) GRADE_CONFIG=$(abspath $(GRADE_CONFIG))) \
    -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
FLOOR_FILES := $(addprefix flow/,config.mk floorplan.mk floorplan.tcl macros.tcl regions.tcl taps.tcl pdn.tcl scan_swap.tcl) $(SDC_FUNC) \
    $(if $(PIN_TABLE),flow/pins_from_table.tcl $(PIN_TABLE)) $(GRADE_CONFIG)

.PHONY: all synth floorplan place cts route eco finish picture early slack signoff clean
all: place

# a stage is redone when the content of its inputs changes, not their dates: each stage depends on a stamp that
# holds the checksums of its inputs and is rewritten only when they differ
STAMPS := $(BUILD)/stamps

define stamp
$(STAMPS)/$(1).sum: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

include eco/eco.mk
include flow/grade.mk

$(eval $(call stamp,synth,$(RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk))
$(eval $(call stamp,outline,flow/netlist_area.py flow/floorplan.mk))
$(eval $(call stamp,floorplan,$(FLOOR_FILES)))
$(eval $(call stamp,place,flow/scan_stitch.tcl flow/spare_cells.tcl))
$(eval $(call stamp,cts,flow/cts_repair.tcl flow/clock_fences.tcl flow/scan_order.tcl flow/macro_hold.tcl tools/eco.mk))
$(eval $(call stamp,grt,flow/grt_repair.tcl flow/macro_hold.tcl tools/eco.mk))
$(eval $(call stamp,eco,flow/eco.tcl tools/eco.mk $(SDC_FUNC) $(SDC_SHIFT)))

# synthesis
synth: $(NETLIST) $(SYNTH_DIR)/outline.mk

$(NETLIST): $(STAMPS)/synth.sum
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$@,$(SYNTH_DIR))

# outline from the cell area, with the scan twins that replace the flip-flops after the floorplan
$(SYNTH_DIR)/outline.mk: $(NETLIST) $(STAMPS)/outline.sum
	python3 flow/netlist_area.py --netlist $< --top $(TOP) --report $(SYNTH_DIR)/units.txt --outline $@ \
	    --frozen $(FROZEN_OUTLINE)

# layout: the flow's own stages, started from the synthesized netlist
floorplan: $(RESULTS)/2_floorplan.def

$(RESULTS)/2_floorplan.def: $(NETLIST) $(SYNTH_DIR)/outline.mk $(STAMPS)/floorplan.sum
	rm -rf $(RESULTS) $(LOGS) $(REPORTS)
	mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC_FUNC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) floorplan
	STAGE=$(RESULTS)/2_floorplan $(ROUTER) flow/write_def.tcl > $(LOGS)/2_write_def.log

place: $(RESULTS)/3_place.def

$(RESULTS)/3_place.def: $(RESULTS)/2_floorplan.def $(STAMPS)/place.sum
	$(FLOW) do-place
	$(call stage_views,3_place,placement,0)

# later stages restart from the saved database of the stage before
cts: $(RESULTS)/4_cts.def

$(RESULTS)/4_cts.def: $(RESULTS)/3_place.def $(STAMPS)/cts.sum
	$(FLOW) do-cts
	$(call stage_views,4_cts,placement,1)

route: $(RESULTS)/5_3_fillcell.def

$(RESULTS)/5_3_fillcell.def: $(RESULTS)/4_cts.def $(STAMPS)/grt.sum
	$(FLOW) do-grt
	$(call stage_views,5_1_grt,global_routing,1)
	$(FLOW) do-5_2_route do-5_3_fillcell
	$(call routed_views,5_3_fillcell)

# post-route ECO on the routed and filled database: both modes at both corners on the parasitics extracted from its
# DEF, the last misses repaired by sizing and buffering with incremental routing; its database is the routed stage
# that finish reads
eco: $(RESULTS)/5_route.def

$(RESULTS)/5_route.def: $(RESULTS)/5_3_fillcell.def $(STAMPS)/eco.sum
	NUM_CORES=$(FLOW_THREADS) DONT_USE='$(LAYOUT_DONT_USE)' HOLD_REPAIR_ARGS='$(HOLD_REPAIR_ARGS)' FLOW_HOME=$(FLOW_HOME) \
	ECO_REPORTS=$(REPORTS) $(if $(ECO_SETUP_TARGETS),ECO_SETUP_TARGETS='$(ECO_SETUP_TARGETS)') \
	STAGE_IN=$(RESULTS)/5_3_fillcell SPEF_IN=$(RESULTS)/5_3_fillcell_extracted.spef STAGE_OUT=$(RESULTS)/5_4_eco \
	SDC_FUNC=$(abspath $(SDC_FUNC)) SDC_SHIFT=$(abspath $(SDC_SHIFT)) \
	$(ROUTER) flow/eco.tcl > $(LOGS)/5_4_eco.log 2>&1 || (tail -20 $(LOGS)/5_4_eco.log; false)
	sed -n '/^before/,/^router/p' $(REPORTS)/5_4_eco.rpt
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	$(FLOW) do-5_route.sdc
	$(call routed_views,5_route)

finish: $(if $(BOTH_LEVELS),,$(RESULTS)/6_final.gds)
ifneq ($(BOTH_LEVELS),)
	for level in $(LEVELS); do $(MAKE) --no-print-directory finish LEVEL=$$level || exit 1; done
endif

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.def
	$(FLOW) do-finish
	$(FLOW) do-gds
	$(call routed_timing,6_final)

# DEF of a stage and its timing in both modes at the slow and fast corners: stage, parasitics, clock tree built
define stage_views
	STAGE=$(RESULTS)/$(1) $(ROUTER) flow/write_def.tcl > $(LOGS)/$(1)_write_def.log
	$(call stage_timing,$(1),$(2),$(3))
endef

# a routed stage is timed on parasitics extracted from its DEF
define routed_views
	STAGE=$(RESULTS)/$(1) $(ROUTER) flow/write_def.tcl > $(LOGS)/$(1)_write_def.log
	$(call routed_timing,$(1))
endef

define routed_timing
	DEF=$(RESULTS)/$(1).def SPEF=$(RESULTS)/$(1)_extracted.spef FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -exit flow/extract.tcl > $(LOGS)/$(1)_extract.log 2>&1 || (tail -5 $(LOGS)/$(1)_extract.log; false)
	$(call stage_timing,$(1),spef,1,SPEF=$(RESULTS)/$(1)_extracted.spef)
endef

define stage_timing
	jobs=; for mode in func shift; do for corner in slow fast; do \
	    STAGE=$(RESULTS)/$(1) SDC=$(abspath $(SDC_DIR))/$$mode.sdc MODE=$$mode CORNER=$$corner PARASITICS=$(2) TREE=$(3) $(4) \
	    FLOW_HOME=$(FLOW_HOME) \
	    $(ROUTER) flow/stage_timing.tcl > $(REPORTS)/$(1)_timing_$${mode}_$$corner.rpt 2>&1 & jobs="$$jobs $$!"; \
	done; done; status=0; for job in $$jobs; do wait $$job || status=1; done; \
	for mode in func shift; do for corner in slow fast; do \
	    sed -n '/^corner/,/^$$/p' $(REPORTS)/$(1)_timing_$${mode}_$$corner.rpt; done; done; exit $$status
endef

picture: $(PICTURE)

$(PICTURE): $(RESULTS)/3_place.def
	STAGE=$(RESULTS)/3_place PICTURE=$(abspath $@) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

early: $(RESULTS)/3_place.def
	signoff run signoff/$(CONFIG).toml --early $(RESULTS)/3_place.def

# timing and electrical checks of the routed layout, a few minutes between layouts
slack: $(RESULTS)/6_final.gds
	signoff run signoff/$(CONFIG).toml --only slack,electrical --out $(BUILD)/signoff_slack

# the whole sign-off, then the project's own checks of what it does not measure
SIGNOFF_ARGS ?=
signoff: $(if $(BOTH_LEVELS),,$(RESULTS)/6_final.gds)
ifneq ($(BOTH_LEVELS),)
	for level in $(LEVELS); do $(MAKE) --no-print-directory signoff LEVEL=$$level || exit 1; done
else
	signoff run signoff/$(CONFIG).toml $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory xstate xstate-netlist scan-shift decode-test clock-checks clock-report vt-share \
	    ci-floorplan relock-report hunt-test $(if $(HOLD_SOURCES),hold-run)
endif

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_WORK) $(STAMPS)
