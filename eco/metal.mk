# the metal-only layout of release 2.2 on release 2.1's routed database, kept out of the build: the make files of
# the commit that the README names include this part from eco/eco.mk and eco/layout.mk

ifneq ($(filter $(ECO_LEVELS),$(LEVEL)),)

# the layout: release 2.1's routed database, rebuilt from the locked sources, with the change routed in metal
ECO_BASE_LEVEL := adelboden_fec3
ECO_BASE := build/$(ECO_BASE_LEVEL)/flow/results/asap7/$(TOP)/base
ECO_TABLE := eco/hold_table.tsv
ECO_OUT := $(RESULTS)

# the placement is the base's, so the checks of the placed stages read the base's databases
FLOORPLAN_DEF := $(ECO_BASE)/2_floorplan.def
PLACED_DEF := $(ECO_BASE)/3_place.def
CTS_DEF := $(ECO_BASE)/4_cts.def
GRT_DEF := $(ECO_BASE)/5_1_grt.def
FILLCELL_DEF := $(ECO_BASE)/5_3_fillcell.def
SCAN_CHAINS := $(ECO_BASE)/scan_chains.txt
SPARE_TABLE := doc/spare_groups_fec3_eco1.rst
README_PICTURE := doc/layout_fec3_eco1.png
UNITS_PICTURE := $(REPORTS_DIR)/layout_units.png

$(eval $(call stamp,eco_layout,$(ECO_TABLE) eco/spares_avoided.txt eco/hold_logic.py eco/map_spares.py \
    eco/check_logic.py eco/layout_eco.py eco/def_layout.py eco/route_change.tcl eco/load_layout.tcl eco/layout.mk \
    eco/spef_nets.py \
    $(wildcard $(ECO_BASE)/6_final.def)))

.PHONY: eco-base eco-table
eco-base:
	$(MAKE) --no-print-directory finish LEVEL=$(ECO_BASE_LEVEL)

# the table is written from the logic and the base's DEF, and the committed one must be the same
eco-table: eco-base
	mkdir -p $(BUILD)/eco
	python3 eco/map_spares.py --def $(ECO_BASE)/6_final.def --avoid eco/spares_avoided.txt --table $(BUILD)/eco/table.tsv
	diff $(ECO_TABLE) $(BUILD)/eco/table.tsv || { echo "eco-table: $(ECO_TABLE) differs from the mapping"; false; }

$(RESULTS)/6_final.gds: $(STAMPS)/eco_layout.sum $(NETLIST) | eco-base
	$(MAKE) --no-print-directory eco-table
	python3 eco/check_logic.py --netlist $(ECO_BASE)/6_final.v --reference $(NETLIST) --table $(ECO_TABLE) \
	    --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM | tail -2
	$(MAKE) --no-print-directory eco-layout ECO_BASE=$(ECO_BASE) ECO_TABLE=$(ECO_TABLE) ECO_OUT=$(ECO_OUT)
	sed -n '/^Router violations/,/^Faults/p' $(RESULTS)/eco_report.txt
	mkdir -p $(LOGS) $(REPORTS)
	$(call routed_timing,6_final)
	python3 eco/spef_nets.py --spef $(RESULTS)/6_final_extracted.spef --plan $(RESULTS)/eco/plan.json

# timing of the changed paths on the revision's layout: setup at the slow corner, hold at the fast one
.PHONY: eco-paths
eco-paths: $(RESULTS)/6_final.gds
	mkdir -p $(REPORTS_DIR)
	status=0; for corner in slow fast; do \
	    STAGE=$(RESULTS)/6_final SPEF=$(RESULTS)/6_final_extracted.spef SDC=$(SDC_FUNC) CORNER=$$corner \
	    TABLE=$(ECO_TABLE) REPORT=$(REPORTS_DIR)/eco_paths_$$corner.txt FLOW_HOME=$(FLOW_HOME) \
	    $(ROUTER) eco/new_paths.tcl > $(REPORTS_DIR)/eco_paths_$$corner.log 2>&1 || status=1; \
	    test -s $(REPORTS_DIR)/eco_paths_$$corner.txt || status=1; \
	done; test $$status = 0 && sort -k4 -n $(REPORTS_DIR)/eco_paths_slow.txt | head -5 && sort -k4 -n $(REPORTS_DIR)/eco_paths_fast.txt | head -5

# the revision's layout with the spare cells in use and the changed nets' wiring drawn over it
.PHONY: eco-picture
eco-picture: $(RESULTS)/6_final.gds
	mkdir -p $(REPORTS_DIR)
	$(PYTHON_EXE) eco/picture_changes.py $(RESULTS)/6_final.def $(RESULTS)/eco/plan.json $(REPORTS_DIR)/changes_full.png
	convert $(REPORTS_DIR)/changes_full.png -resize 960x -colors 32 \
	    -set comment 'drawn by eco/picture_changes.py (make eco-picture)' $(README_PICTURE)

endif
