# hand-off views: GDS, abstract LEF, timing models at SS and FF, netlist, SPEF, the SDC of both modes and the
# clock report; the models come from the functional constraints without the port driving cell, which would
# count into every arc
VIEWS := $(BUILD)/views
VIEWS_WORK := $(VIEWS)_work
SIGNOFF_REPORT ?= build/signoff/$(CONFIG)/report.json

# the kit's libraries of each corner as sign-off reads them: the clock gates' sequential libraries are copied
# into the work folder without the enable condition on their clock arcs
VIEW_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEW_THRESHOLDS := RVT LVT SLVT
view_gates = $(foreach vt,$(VIEW_THRESHOLDS),$(VIEWS_WORK)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
view_liberty = $(foreach vt,$(VIEW_THRESHOLDS), \
    $(VIEW_KIT)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(VIEW_KIT)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(VIEW_KIT)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(VIEWS_WORK)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(VIEW_KIT)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
    $(VIEW_KIT)/fakeregfile_32x46.lib

# timing model at one corner, and with the slow one the LEF and the netlist: corner, process
define write_views
	STAGE=$(RESULTS)/6_final SDC=$(abspath $(VIEWS_WORK))/model.sdc CORNER=$(1) VIEWS=$(abspath $(VIEWS)) \
	    LIBERTY='$(call view_liberty,$(2))' $(ROUTER) -threads 4 flow/write_views.tcl \
	    > $(VIEWS_WORK)/views_$(1).log 2>&1 || (tail -5 $(VIEWS_WORK)/views_$(1).log; false)
endef

VIEW_EXCERPT_PINS := clk_h_out clk_q_out fr_tx_data[0] fr_tx_valid[1] fr_rx_data[0] fr_tx_ready[1] pma_rx_data[0] \
    pma_tx_data[0] scan_in[0] scan_out[0]

.PHONY: views
views: $(if $(BOTH_LEVELS),,$(RESULTS)/6_final.gds)
ifneq ($(BOTH_LEVELS),)
	for level in $(LEVELS); do $(MAKE) --no-print-directory views LEVEL=$$level || exit 1; done
else
	rm -rf $(VIEWS) $(VIEWS_WORK)
	mkdir -p $(VIEWS) $(VIEWS_WORK)/liberty
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(TOP).gds
	for gate in $(call view_gates,SS) $(call view_gates,FF); do \
	    python3 scripts/clock_gate_arcs.py $(VIEW_KIT)/$$(basename $$gate) $$gate || exit 1; \
	done

# parasitics by OpenROAD's extractor, which sign-off runs too
	DEF=$(RESULTS)/6_final.def SPEF=$(abspath $(VIEWS))/$(TOP).spef LIBERTY='$(call view_liberty,SS)' \
	    FLOW_HOME=$(FLOW_HOME) openroad -no_init -threads 4 -exit flow/view_parasitics.tcl \
	    > $(VIEWS_WORK)/parasitics.log 2>&1 || (tail -5 $(VIEWS_WORK)/parasitics.log; false)

# constraints of each mode, resolved on the layout at SS and FF
	jobs=; for mode in func shift; do \
	    STAGE=$(RESULTS)/6_final SPEF=$(abspath $(VIEWS))/$(TOP).spef SDC=$(SDC_DIR)/$$mode.sdc \
	    OUTPUT=$(abspath $(VIEWS))/$$mode.sdc LIBERTY_SS='$(call view_liberty,SS)' LIBERTY_FF='$(call view_liberty,FF)' \
	    $(ROUTER) -threads 2 flow/view_sdc.tcl > $(VIEWS_WORK)/sdc_$$mode.log 2>&1 & jobs="$$jobs $$!"; \
	done; status=0; for job in $$jobs; do wait $$job || status=1; done; \
	grep -h -A2 -- '-reference_pin' $(VIEWS_WORK)/sdc_func.log $(VIEWS_WORK)/sdc_shift.log; exit $$status

	grep -v '^set_driving_cell' $(VIEWS)/func.sdc > $(VIEWS_WORK)/model.sdc
	$(call write_views,slow,SS)
	$(call write_views,fast,FF)

# size, pins and obstructions of the LEF, which must leave the notch free, and arcs of a few ports
	python3 scripts/view_excerpts.py --lef $(VIEWS)/$(TOP).lef --notch-shares $(NOTCH_WIDTH_SHARE) $(NOTCH_HEIGHT_SHARE) \
	    --liberty $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib --pins $(foreach pin,$(VIEW_EXCERPT_PINS),'$(pin)') \
	    > $(VIEWS_WORK)/excerpts.txt || (cat $(VIEWS_WORK)/excerpts.txt; false)

# the views alone, timed at both corners in both modes, against the sign-off's worst slacks
	python3 scripts/check_view_timing.py --views $(VIEWS) --work $(VIEWS_WORK)/timing \
	    --liberty-ss $(call view_liberty,SS) --liberty-ff $(call view_liberty,FF) \
	    --signoff $(SIGNOFF_REPORT) --inputs $(RESULTS)/6_final.def $(SDC_FUNC) $(SDC_SHIFT) \
	    --report $(VIEWS)/timing_check.txt

	$(MAKE) --no-print-directory clock-report FINAL_DEF=$(RESULTS)/6_final.def \
	    FINAL_SPEF=$(abspath $(VIEWS))/$(TOP).spef REPORTS_DIR=$(VIEWS_WORK)
	cp $(VIEWS_WORK)/clock_SS.txt $(VIEWS_WORK)/clock_FF.txt $(VIEWS)/

# divider phases and receive latency over resets and relocks, on the RTL and the final netlist
	$(MAKE) --no-print-directory relock-report
	cp $(RELOCK_REPORTS)/relock_rtl.txt $(RELOCK_REPORTS)/relock_netlist.txt $(VIEWS)/
	ls $(VIEWS)
endif

# the view checks on bad inputs, which they must reject: a LEF with an obstruction in the notch, and a func SDC
# with one port delay changed
.PHONY: views-check-bad
views-check-bad:
	! python3 scripts/view_excerpts.py --lef tests/cases/bad_view_lef_notch.lef \
	    --notch-shares $(NOTCH_WIDTH_SHARE) $(NOTCH_HEIGHT_SHARE)
	sed -f tests/cases/bad_view_sdc_port_delay.sed $(VIEWS)/func.sdc > $(VIEWS_WORK)/bad_func.sdc
	! cmp -s $(VIEWS)/func.sdc $(VIEWS_WORK)/bad_func.sdc
	! python3 scripts/check_view_timing.py --views $(VIEWS) --work $(VIEWS_WORK)/timing_bad \
	    --liberty-ss $(call view_liberty,SS) --liberty-ff $(call view_liberty,FF) \
	    --signoff $(SIGNOFF_REPORT) --inputs $(RESULTS)/6_final.def $(SDC_FUNC) $(SDC_SHIFT) \
	    --sdc-func $(VIEWS_WORK)/bad_func.sdc --report $(VIEWS_WORK)/timing_check_bad.txt

# pin blocks of the LEF against those of release 2.1's views (make views LEVEL=adelboden_fec3, v04), which the
# 25G grade keeps, and a copy with clk_h_out moved by four tracks, which must differ
VIEW_PIN_REFERENCE ?= build/adelboden_fec3/views/adelboden_fec3.lef

.PHONY: views-pins
views-pins:
	test -r $(VIEW_PIN_REFERENCE) || { echo "views-pins: no $(VIEW_PIN_REFERENCE), make views LEVEL=adelboden_fec3 first"; false; }
	python3 scripts/lef_pins.py $(VIEW_PIN_REFERENCE) $(VIEWS)/$(TOP).lef
	mkdir -p $(VIEWS_WORK)
	sed -f tests/cases/bad_view_lef_pin_moved.sed $(VIEWS)/$(TOP).lef > $(VIEWS_WORK)/bad_pins.lef
	! cmp -s $(VIEWS)/$(TOP).lef $(VIEWS_WORK)/bad_pins.lef
	! python3 scripts/lef_pins.py $(VIEW_PIN_REFERENCE) $(VIEWS_WORK)/bad_pins.lef
