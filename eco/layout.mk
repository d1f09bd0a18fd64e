# metal-only change of a routed layout: a connection table applied to the base results, the changed nets routed
# on M1 to M4 with every other wire held, then the flow's own report and GDS steps on the variant
ECO_BASE ?= $(RESULTS)
ECO_TABLE ?=
ECO_OUT ?= $(FLOW_WORK)/results/asap7/$(TOP)/eco1
ECO_THREADS ?= 4
ECO_WORK = $(ECO_OUT)/eco

# the variant's flow folders follow from the output folder (WORK/results/asap7/TOP/VARIANT); the base's outline
# only satisfies the flow's configuration, as the report and GDS steps do not read it
ECO_OUTLINE ?= $(abspath $(ECO_BASE)/../../../../../synth/outline.mk)
ECO_FLOW = $(FLOW) WORK_HOME=$(abspath $(ECO_OUT)/../../../..) FLOW_VARIANT=$(notdir $(ECO_OUT)) \
    OUTLINE=$(ECO_OUTLINE) NUM_CORES=$(ECO_THREADS)
ECO_LEFS = $$(cat $(ECO_WORK)/lefs)

.PHONY: eco-layout
eco-layout:
	@test -n "$(ECO_TABLE)" || (echo "eco-layout: give the connection table as ECO_TABLE"; false)
	@test -f $(ECO_BASE)/6_final.def -a -f $(ECO_BASE)/6_1_fill.sdc || (echo "eco-layout: $(ECO_BASE) has no 6_final.def and 6_1_fill.sdc"; false)
	@case "$(ECO_OUT)" in */results/asap7/$(TOP)/*) ;; *) echo "eco-layout: ECO_OUT must be WORK/results/asap7/$(TOP)/VARIANT"; false;; esac
	rm -rf $(ECO_OUT)
	mkdir -p $(ECO_WORK)
	date +%s > $(ECO_WORK)/start
	$(ECO_FLOW) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed -n 's/^[A-Z_]*: //p' | tr '\n' ' ' > $(ECO_WORK)/lefs
	python3 eco/layout_eco.py prepare --base $(ECO_BASE)/6_final.def --lef $(ECO_LEFS) --table $(ECO_TABLE) \
	    --resolved $(ECO_OUT)/connections_resolved.tsv --scratch $(ECO_WORK)/scratch.def --plan $(ECO_WORK)/plan.json \
	    --branches $(ECO_WORK)/branches

# route the changed nets in the scratch layout
	ECO_LEFS="$(ECO_LEFS)" ECO_SCRATCH=$(ECO_WORK)/scratch.def ECO_BRANCHES=$(ECO_WORK)/branches \
	ECO_THREADS=$(ECO_THREADS) ECO_DRC=$(ECO_WORK)/route_drc.rpt ECO_ROUTED=$(ECO_WORK)/routed.def \
	$(ROUTER) eco/route_change.tcl > $(ECO_WORK)/route.log 2>&1 || (tail -20 $(ECO_WORK)/route.log; false)
	python3 eco/layout_eco.py splice --base $(ECO_BASE)/6_final.def --lef $(ECO_LEFS) --plan $(ECO_WORK)/plan.json \
	    --routed $(ECO_WORK)/routed.def --out $(ECO_OUT)/6_eco.def --summary $(ECO_WORK)/summary.json \
	    --boxes $(ECO_WORK)/areas.txt

# database of the patched layout, and the rule check around the change on it and on the base
	ECO_LEFS="$(ECO_LEFS)" ECO_DEF=$(ECO_OUT)/6_eco.def ECO_DB=$(ECO_OUT)/6_1_fill.odb ECO_BOXES=$(ECO_WORK)/areas.txt \
	ECO_CHECK=$(ECO_WORK)/check ECO_THREADS=$(ECO_THREADS) \
	$(ROUTER) eco/load_layout.tcl > $(ECO_WORK)/load.log 2>&1 || (tail -20 $(ECO_WORK)/load.log; false)
	ECO_LEFS="$(ECO_LEFS)" ECO_DEF=$(ECO_BASE)/6_final.def ECO_DB= ECO_BOXES=$(ECO_WORK)/areas.txt \
	ECO_CHECK=$(ECO_WORK)/base_check ECO_THREADS=$(ECO_THREADS) \
	$(ROUTER) eco/load_layout.tcl > $(ECO_WORK)/base_check.log 2>&1 || (tail -20 $(ECO_WORK)/base_check.log; false)
	cp $(ECO_BASE)/6_1_fill.sdc $(ECO_OUT)/6_1_fill.sdc

# the flow's final report and GDS on the variant
	$(ECO_FLOW) do-6_report do-gds
	python3 eco/layout_eco.py compare --base $(ECO_BASE)/6_final.def --final $(ECO_OUT)/6_final.def \
	    --lef $(ECO_LEFS) --plan $(ECO_WORK)/plan.json --out $(ECO_WORK)/comparison.json
	python3 eco/layout_eco.py report --base $(ECO_BASE) --plan $(ECO_WORK)/plan.json --summary $(ECO_WORK)/summary.json \
	    --comparison $(ECO_WORK)/comparison.json --route-drc $(ECO_WORK)/route_drc.rpt --check $(ECO_WORK)/check \
	    --base-check $(ECO_WORK)/base_check --seconds $$(( $$(date +%s) - $$(cat $(ECO_WORK)/start) )) \
	    --out $(ECO_OUT)/eco_report.txt

# the step on bad input: an unknown pin, a cut that would prune wire above M4, final DEFs with one held wire
# moved, with a new net left open and with a new wire across its neighbours, and that wire's violations given
# as the router's; each must stop with its own message
ECO_CHECKS = $(BUILD)/eco_checks

.PHONY: eco-layout-checks
eco-layout-checks:
	mkdir -p $(ECO_CHECKS)
	$(ECO_FLOW) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed -n 's/^[A-Z_]*: //p' | tr '\n' ' ' > $(ECO_CHECKS)/lefs
	for case in bad_pin:'has no signal pin C' bad_prune:'pruning would remove a piece on V4'; do \
	    table=tests/cases/eco_route_$${case%%:*}.tsv; \
	    if python3 eco/layout_eco.py prepare --base $(ECO_BASE)/6_final.def --lef $$(cat $(ECO_CHECKS)/lefs) \
	        --table $$table --resolved $(ECO_CHECKS)/resolved.tsv --scratch $(ECO_CHECKS)/scratch.def \
	        --plan $(ECO_CHECKS)/plan.json --branches $(ECO_CHECKS)/branches 2> $(ECO_CHECKS)/prepare.log; then \
	        echo "eco-layout-checks: $$table was taken"; exit 1; fi; \
	    grep -F "$${case#*:}" $(ECO_CHECKS)/prepare.log || { cat $(ECO_CHECKS)/prepare.log; exit 1; }; \
	done
	sed -f tests/cases/eco_route_bad_final.sed $(ECO_OUT)/6_final.def > $(ECO_CHECKS)/6_final_bad.def
	if python3 eco/layout_eco.py compare --base $(ECO_BASE)/6_final.def --final $(ECO_CHECKS)/6_final_bad.def \
	    --lef $$(cat $(ECO_CHECKS)/lefs) --plan $(ECO_WORK)/plan.json --out $(ECO_CHECKS)/comparison.json \
	    2> $(ECO_CHECKS)/compare.log; then echo "eco-layout-checks: the damaged DEF passed"; exit 1; fi
	grep -F 'M5: 1 gone and 1 new shapes' $(ECO_CHECKS)/compare.log
	sed -f tests/cases/eco_route_bad_open.sed $(ECO_OUT)/6_final.def > $(ECO_CHECKS)/6_final_open.def
	if python3 eco/layout_eco.py compare --base $(ECO_BASE)/6_final.def --final $(ECO_CHECKS)/6_final_open.def \
	    --lef $$(cat $(ECO_CHECKS)/lefs) --plan $(ECO_WORK)/plan.json --out $(ECO_CHECKS)/comparison.json \
	    2> $(ECO_CHECKS)/compare.log; then echo "eco-layout-checks: the open net passed"; exit 1; fi
	grep -F 'net eco_smoke_nand is open' $(ECO_CHECKS)/compare.log
	sed -f tests/cases/eco_route_bad_short.sed $(ECO_OUT)/6_final.def > $(ECO_CHECKS)/6_final_short.def
	ECO_LEFS="$$(cat $(ECO_CHECKS)/lefs)" ECO_DEF=$(ECO_CHECKS)/6_final_short.def ECO_DB= ECO_BOXES=$(ECO_WORK)/areas.txt \
	ECO_CHECK=$(ECO_CHECKS)/check ECO_THREADS=$(ECO_THREADS) \
	$(ROUTER) eco/load_layout.tcl > $(ECO_CHECKS)/check.log 2>&1 || (tail -20 $(ECO_CHECKS)/check.log; false)
	if python3 eco/layout_eco.py report --base $(ECO_BASE) --plan $(ECO_WORK)/plan.json --summary $(ECO_WORK)/summary.json \
	    --comparison $(ECO_WORK)/comparison.json --route-drc $(ECO_WORK)/route_drc.rpt --check $(ECO_CHECKS)/check \
	    --base-check $(ECO_WORK)/base_check --out $(ECO_CHECKS)/report.txt > /dev/null 2> $(ECO_CHECKS)/report.log; \
	    then echo "eco-layout-checks: the short passed the rule check"; exit 1; fi
	grep -F 'rule violations' $(ECO_CHECKS)/report.log
	cat $(ECO_CHECKS)/check_*.rpt > $(ECO_CHECKS)/route_drc.rpt
	if python3 eco/layout_eco.py report --base $(ECO_BASE) --plan $(ECO_WORK)/plan.json --summary $(ECO_WORK)/summary.json \
	    --comparison $(ECO_WORK)/comparison.json --route-drc $(ECO_CHECKS)/route_drc.rpt --check $(ECO_WORK)/check \
	    --base-check $(ECO_WORK)/base_check --out $(ECO_CHECKS)/report.txt > /dev/null 2> $(ECO_CHECKS)/report.log; \
	    then echo "eco-layout-checks: the router's violations passed"; exit 1; fi
	grep -E '[1-9][0-9]* left by the router' $(ECO_CHECKS)/report.log
	@echo "eco-layout-checks: every bad input was refused"
