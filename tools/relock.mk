# divided clocks from every divider state, gated clocks of a disabled link, in the four-state simulator

CLOCK_DIR ?= $(BUILD)/clocks
CLOCK_THREADS ?= 4
# link count of the level, given to the benches as the define LINKS: 3 for the derivative adelboden_fec3
CLOCK_LINKS ?= $(if $(filter adelboden_fec3,$(TOP)),3,2)
CLOCK_TESTS := divider_start divider_upset disabled_gates

.PHONY: clock-checks
clock-checks: $(RTL) tb/clock_checks_tb.sv
	mkdir -p $(CLOCK_DIR)
	for test in $(CLOCK_TESTS); do \
	    timeout 600 $(SIMULATOR) sim $(RTL) tb/models/*.v tb/clock_checks_tb.sv --top clock_checks_tb +test=$$test \
	        -DLINKS=$(CLOCK_LINKS) \
	        --threads $(CLOCK_THREADS) --build-threads $(CLOCK_THREADS) --cache $(CLOCK_DIR)/cache \
	        > $(CLOCK_DIR)/$$test.log 2>&1; \
	    status=$$?; \
	    grep '^CLOCKS' $(CLOCK_DIR)/$$test.log | tail -n 8; \
	    if [ $$status -ne 0 ] || [ "$$(grep '^CLOCKS' $(CLOCK_DIR)/$$test.log | tail -n 1)" != "CLOCKS PASS $$test" ]; then \
	        tail -n 20 $(CLOCK_DIR)/$$test.log; echo "clock-checks: $$test failed (exit $$status)"; exit 1; \
	    fi; \
	done

# reset and relock report of the RTL and of the final netlist
RELOCK_DIR ?= $(BUILD)/relock
RELOCK_REPORTS ?= $(BUILD)/reports
RELOCK_DB ?= $(RESULTS)/6_final.odb
RELOCK_CODEWORDS ?= 16
RELOCK_SEED ?= 1
RELOCK_THREADS ?= 4
RELOCK_TIMEOUT ?= 1800
RELOCK_LATENCY ?=
RELOCK_LINKS ?= $(CLOCK_LINKS)
# a row for each rst_n, each rst_link_n of each link and each relock, 20 of each
RELOCK_ROWS := $(shell echo $$(( 20 * ($(RELOCK_LINKS) + 2) )))

# netlist of the final database without the cells that have no signal pin (fill, taps, decaps)
define relock_netlist_script
read_db $$::env(RELOCK_DB)
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$$inst getMaster]
    set signals [lsearch -all -not -inline -regexp [lmap mterm [$$master getMTerms] {$$mterm getSigType}] {^(POWER|GROUND)$$}]
    if {![llength $$signals]} {
        dict set physical [$$master getName] 1
    }
}
write_verilog -remove_cells [dict keys $$physical] $$::env(RELOCK_NETLIST)
endef
export relock_netlist_script

# relock_run VIEW SOURCES TITLE: simulates, writes the table, and fails unless every row agrees with the first
define relock_run
	rm -rf $(RELOCK_DIR)/$(1)/sim.log $(RELOCK_REPORTS)/relock_$(1).txt
	mkdir -p $(RELOCK_DIR)/$(1) $(RELOCK_REPORTS)
	start=$$(date +%s); \
	timeout $(RELOCK_TIMEOUT) $(SIMULATOR) sim $(2) tb/relock_tb.sv --top relock_tb -DLINKS=$(RELOCK_LINKS) \
	    --seed $(RELOCK_SEED) \
	    +seed=$(RELOCK_SEED) +codewords=$(RELOCK_CODEWORDS) $(if $(RELOCK_LATENCY),+latency=$(RELOCK_LATENCY)) \
	    --threads $(RELOCK_THREADS) --build-threads $(RELOCK_THREADS) --cache $(RELOCK_DIR)/$(1)/cache \
	    > $(RELOCK_DIR)/$(1)/sim.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	{ echo "Reset and relock report of $(3) at $(RELOCK_LINKS) links, $(RELOCK_CODEWORDS) codewords after each event, seed $(RELOCK_SEED)"; \
	  echo; sed -n 's/^TABLE //p' $(RELOCK_DIR)/$(1)/sim.log; echo; grep '^RELOCK' $(RELOCK_DIR)/$(1)/sim.log; \
	  echo "simulation exit $$status after $$seconds s on $(RELOCK_THREADS) threads"; } > $(RELOCK_REPORTS)/relock_$(1).txt; \
	grep '^RELOCK' $(RELOCK_DIR)/$(1)/sim.log | tail -n 4; \
	echo "relock-report: $(1) simulated in $$seconds s, table in $(RELOCK_REPORTS)/relock_$(1).txt"; \
	if [ $$status -ne 0 ] || [ "$$(grep '^RELOCK' $(RELOCK_DIR)/$(1)/sim.log | tail -n 1)" != "RELOCK PASS" ] || \
	    [ "$$(grep -c '^TABLE  *[0-9]' $(RELOCK_DIR)/$(1)/sim.log)" != $(RELOCK_ROWS) ]; then \
	    tail -n 20 $(RELOCK_DIR)/$(1)/sim.log; echo "relock-report: $(1) failed (exit $$status)"; exit 1; \
	fi
endef

.PHONY: relock-report relock-rtl relock-netlist
relock-report: relock-rtl relock-netlist

relock-rtl: $(RTL) tb/relock_tb.sv
	$(call relock_run,rtl,$(RTL) tb/models/*.v,the RTL)

relock-netlist: tb/relock_tb.sv $(CELL_MODEL_DIR)/stamp
	@test -f $(RELOCK_DB) || (echo "relock-report: no final layout database $(RELOCK_DB)"; false)
	mkdir -p $(RELOCK_DIR)/netlist
	printf '%s\n' "$$relock_netlist_script" > $(RELOCK_DIR)/netlist/write_netlist.tcl
	RELOCK_DB=$(abspath $(RELOCK_DB)) RELOCK_NETLIST=$(abspath $(RELOCK_DIR)/netlist/6_final.v) \
	    $(ROUTER) $(RELOCK_DIR)/netlist/write_netlist.tcl > $(RELOCK_DIR)/netlist/write_netlist.log 2>&1 \
	    || (tail -n 20 $(RELOCK_DIR)/netlist/write_netlist.log; false)
	$(call relock_run,netlist,-nospecify $(RELOCK_DIR)/netlist/6_final.v $(CELL_MODEL_DIR)/*.v tb/models/fakeregfile_32x46.v,the netlist of $(RELOCK_DB))
