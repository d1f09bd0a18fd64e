FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT := $(abspath $(FLOW_DIR)/..)

include $(FLOW_DIR)/floorplan.mk
include $(OUTLINE)

export DESIGN_NAME ?= adelboden_fec
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/rtl/*.v))
export SDC_FILE = $(PROJECT)/constraints/func.sdc
export FLOW_SDC = $(SDC_FILE)

# libraries: LVT first, slow and fast corners, macro views in both
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LEF = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export ADDITIONAL_LEFS = $(MACRO_LEF)
export ADDITIONAL_LIBS = $(MACRO_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)
# the buffer macros have no layout of their own
export GDS_ALLOW_EMPTY = fake.*

# floorplan: outline from synthesis, notch, pins, macros, taps, grid
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
# spare groups after the stitch (flow/spare_cells.tcl), about one for every 100 um2 of placed cells
export SPARE_GROUPS = 120
export SPARE_MIX = NAND2x1 NOR2x1 INVx1 BUFx2 AOI22x1 OAI22x1 DFFHQNx1

# clock tree: skew bounded below the 80 ps limit, timing repaired after the constraints are read again; the
# derivative's leaves drive at most 32 sinks, because at 64 the crowded south band of link 2 ran 71 ps of clock
# slew at TT against 60 and took clk_f to 361 ps at SS (r22)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 60 \
    $(if $(filter adelboden_fec3,$(DESIGN_NAME)),-sink_clustering_size 32)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export FUNC_SDC = $(PROJECT)/constraints/func.sdc
export SETUP_SLACK_MARGIN = 0
# hold repair aims at the ECO's margin: routed timing agrees with sign-off's within 1.4 ps (r15)
export HOLD_SLACK_MARGIN = 3

# routing: design and timing repair again on the global routes, by the project's hook
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_repair.tcl

# a speed grade's own settings, after the common ones
ifneq ($(GRADE_CONFIG),)
include $(GRADE_CONFIG)
endif
