# the project's own reports on the final layout: clock insertion, skew and crossing skew at SS and FF,
# and the threshold-voltage share

REPORTS_DIR := $(BUILD)/reports
FINAL_DEF ?= $(RESULTS)/6_final.def
FINAL_SPEF ?= $(RESULTS)/6_final_extracted.spef

.PHONY: clock-report vt-share own-reports
clock-report:
	mkdir -p $(REPORTS_DIR)
	jobs=; for corner in SS FF; do \
	    DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) SDC=$(SDC_FUNC) CORNER=$$corner REPORT=$(REPORTS_DIR)/clock_$$corner.txt \
	    openroad -no_init -exit scripts/clock_report.tcl > $(REPORTS_DIR)/clock_$$corner.log 2>&1 & jobs="$$jobs $$!"; \
	done; status=0; for job in $$jobs; do wait $$job || status=1; done; \
	cat $(REPORTS_DIR)/clock_SS.txt $(REPORTS_DIR)/clock_FF.txt || status=1; exit $$status

vt-share:
	mkdir -p $(REPORTS_DIR)
	python3 scripts/vt_share.py $(FINAL_DEF) | tee $(REPORTS_DIR)/vt_share.txt

own-reports: clock-report vt-share

# the clk_f tree by segment at SS and FF: cells ahead of every clock gate, the trees below them, and the
# arrivals per link and clock
.PHONY: clock-segments
clock-segments: $(FINAL_DEF) $(FINAL_SPEF) $(SDC_FUNC)
	mkdir -p $(REPORTS_DIR)
	jobs=; for corner in SS FF; do \
	    DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) SDC=$(SDC_FUNC) CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	    REPORT=$(REPORTS_DIR)/clock_segments_$$corner.txt \
	    openroad -no_init -exit scripts/clock_segments.tcl > $(REPORTS_DIR)/clock_segments_$$corner.log 2>&1 & \
	    jobs="$$jobs $$!"; \
	done; status=0; for job in $$jobs; do wait $$job || status=1; done; \
	for corner in SS FF; do \
	    test -s $(REPORTS_DIR)/clock_segments_$$corner.txt || { tail -1 $(REPORTS_DIR)/clock_segments_$$corner.log; status=1; }; \
	done; test $$status = 0 && sed -n '/^## arrivals/,/^$$/p' $(REPORTS_DIR)/clock_segments_SS.txt

# the README's picture: the final layout, drawn by openroad and scaled down (Debian package imagemagick)
README_PICTURE ?= doc/$(if $(filter adelboden_fec3,$(TOP)),layout_fec3.png,layout.png)

.PHONY: readme-picture
readme-picture: $(RESULTS)/6_final.def
	mkdir -p $(REPORTS_DIR)
	STAGE=$(RESULTS)/6_final PICTURE=$(abspath $(REPORTS_DIR))/layout_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl > $(REPORTS_DIR)/picture.log 2>&1
	convert $(REPORTS_DIR)/layout_full.png -resize 640x -colors 32 $(README_PICTURE)

# hold buffers on the paths into the macro inputs (design review R2)
.PHONY: macro-hold
macro-hold:
	STAGE=$(RESULTS)/6_final $(ROUTER) scripts/macro_hold_buffers.tcl | tail -1

# workload power at TT by group, from a sign-off folder and the final netlist; the sign-off keeps its folder
# under build/signoff at either level, not in the level's build folder
POWER_SIGNOFF ?= build/signoff/$(CONFIG)
FINAL_NETLIST ?= $(RESULTS)/6_final.v

.PHONY: power-table
power-table:
	mkdir -p $(REPORTS_DIR)
	python3 scripts/power_table.py $(POWER_SIGNOFF) --netlist $(FINAL_NETLIST) > $(REPORTS_DIR)/power_table.txt \
	    || { rm -f $(REPORTS_DIR)/power_table.txt; exit 1; }
	cat $(REPORTS_DIR)/power_table.txt

# worst setup path at SS and worst hold path at FF of every register clock in both modes: a table, then the paths
WORST_PATHS_RUNS := func_SS func_FF shift_SS shift_FF

.PHONY: worst-paths
worst-paths: $(FINAL_DEF) $(FINAL_SPEF) $(SDC_FUNC) $(SDC_SHIFT)
	mkdir -p $(REPORTS_DIR)/worst_paths_liberty
	rm -f $(REPORTS_DIR)/worst_paths.txt $(REPORTS_DIR)/worst_paths_*.table $(REPORTS_DIR)/worst_paths_*.paths
	for corner in SS FF; do for vt in RVT LVT SLVT; do \
	    library=asap7sc7p5t_SEQ_$${vt}_$${corner}_nldm_220123.lib; \
	    python3 scripts/clock_gate_arcs.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$$library \
	        $(REPORTS_DIR)/worst_paths_liberty/$$library || exit 1; \
	done; done
	jobs=; for run in $(WORST_PATHS_RUNS); do \
	    mode=$${run%_*}; corner=$${run#*_}; base=$(REPORTS_DIR)/worst_paths_$$run; \
	    DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) SDC=$(SDC_DIR)/$$mode.sdc MODE=$$mode CORNER=$$corner \
	    SEQ_LIBERTY=$(REPORTS_DIR)/worst_paths_liberty \
	    TABLE=$$base.table PATHS=$$base.paths FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -exit scripts/worst_paths.tcl > $$base.log 2>&1 & jobs="$$jobs $$!"; \
	done; status=0; for job in $$jobs; do wait $$job || status=1; done; \
	for run in $(WORST_PATHS_RUNS); do \
	    test -s $(REPORTS_DIR)/worst_paths_$$run.paths || { tail -3 $(REPORTS_DIR)/worst_paths_$$run.log; status=1; }; \
	done; test $$status = 0 || exit 1; \
	{ grep '^#' $(REPORTS_DIR)/worst_paths_func_SS.table; \
	  for run in $(WORST_PATHS_RUNS); do grep -v '^#' $(REPORTS_DIR)/worst_paths_$$run.table; done; echo; \
	  for run in $(WORST_PATHS_RUNS); do cat $(REPORTS_DIR)/worst_paths_$$run.paths; done; } > $(REPORTS_DIR)/worst_paths.txt
	sed -n '/^#/,/^$$/p' $(REPORTS_DIR)/worst_paths.txt

# the units in colour with the clock tree on top, drawn from the final DEF with the klayout module and scaled down
PYTHON_EXE ?= python3
UNITS_PICTURE ?= doc/$(if $(filter adelboden_fec3,$(TOP)),layout_units_fec3.png,layout_units.png)

.PHONY: units-picture
units-picture: $(FINAL_DEF)
	mkdir -p $(REPORTS_DIR)
	$(PYTHON_EXE) flow/picture_units.py $(FINAL_DEF) $(REPORTS_DIR)/layout_units_full.png > $(REPORTS_DIR)/picture_units.log
	cat $(REPORTS_DIR)/picture_units.log
	convert $(REPORTS_DIR)/layout_units_full.png -resize 640x -colors 96 -set comment 'drawn by flow/picture_units.py (make units-picture)' $(UNITS_PICTURE)

# hold buffers of the final layout by the class of the endpoint they serve and the stage that inserted them, with
# the hold slack at FF the endpoints would have without them; the clock gates' sequential libraries are copied
# without the enable condition on their clock arcs, as sign-off reads them, so that shift mode reaches the chains
CTS_DEF ?= $(RESULTS)/4_cts.def
GRT_DEF ?= $(RESULTS)/5_1_grt.def
FILLCELL_DEF ?= $(RESULTS)/5_3_fillcell.def
HOLD_WORK = $(REPORTS_DIR)/hold_buffers

.PHONY: hold-report
hold-report:
	for file in $(FINAL_DEF) $(FINAL_SPEF) $(CTS_DEF) $(GRT_DEF) $(FILLCELL_DEF) $(SDC_FUNC) $(SDC_SHIFT); do \
	    test -r $$file || { echo "hold-report: $$file is missing"; exit 1; }; \
	done
	mkdir -p $(HOLD_WORK)/liberty
	rm -f $(HOLD_WORK)/func.tsv $(HOLD_WORK)/shift.tsv $(REPORTS_DIR)/hold_buffers.txt
	for vt in RVT LVT SLVT; do \
	    library=asap7sc7p5t_SEQ_$${vt}_FF_nldm_220123.lib; \
	    python3 scripts/clock_gate_arcs.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$$library \
	        $(HOLD_WORK)/liberty/$$library || exit 1; \
	done
	jobs=; for run in func:$(SDC_FUNC) shift:$(SDC_SHIFT); do \
	    mode=$${run%%:*}; \
	    DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) SDC=$${run#*:} MODE=$$mode SEQ_LIBERTY=$(HOLD_WORK)/liberty \
	    TABLE=$(HOLD_WORK)/$$mode.tsv FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -exit scripts/hold_buffers.tcl > $(HOLD_WORK)/$$mode.log 2>&1 & jobs="$$jobs $$!"; \
	done; status=0; for job in $$jobs; do wait $$job || status=1; done; \
	grep -h -e '^Error' -e '^Signal' $(HOLD_WORK)/func.log $(HOLD_WORK)/shift.log; exit $$status
	python3 scripts/hold_buffers_table.py --func $(HOLD_WORK)/func.tsv --shift $(HOLD_WORK)/shift.tsv \
	    --final-def $(FINAL_DEF) --cts-def $(CTS_DEF) --grt-def $(GRT_DEF) --fill-def $(FILLCELL_DEF) \
	    --detail $(HOLD_WORK)/buffers.tsv > $(REPORTS_DIR)/hold_buffers.txt \
	    || { rm -f $(REPORTS_DIR)/hold_buffers.txt; exit 1; }
	cat $(REPORTS_DIR)/hold_buffers.txt

# spare groups of the final layout by location and kind, and every spare cell, for planning a metal fix; the
# derivative's table goes into the integration notes
SPARE_TABLE ?= $(if $(filter adelboden_fec3,$(TOP)),doc/spare_groups_fec3.rst,$(REPORTS_DIR)/spare_groups.rst)

.PHONY: spare-list
spare-list: $(FINAL_DEF)
	mkdir -p $(REPORTS_DIR)
	DEF=$(FINAL_DEF) TABLE=$(SPARE_TABLE) CELLS=$(REPORTS_DIR)/spare_cells.txt FLOW_HOME=$(FLOW_HOME) \
	    $(ROUTER) scripts/spare_list.tcl > $(REPORTS_DIR)/spare_list.log 2>&1 || (tail -5 $(REPORTS_DIR)/spare_list.log; false)
	grep '^spare list:' $(REPORTS_DIR)/spare_list.log
	sed -n '/^Area/,/^$$/p' $(SPARE_TABLE)
