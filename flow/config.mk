FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT := $(abspath $(FLOW_DIR)/..)

include $(FLOW_DIR)/floorplan.mk
include $(OUTLINE)

export DESIGN_NAME = adelboden_fec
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
export GDS_ALLOW_EMPTY = fakeregfile.*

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
export SCAN_EXCLUDE = u_clock_divider.* *u_reset_block.* *u_reset_link.* *link_hold* *link_count*

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
