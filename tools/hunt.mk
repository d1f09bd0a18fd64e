# hunt through every alignment and the restart of the candidate order, in Verilator and in the four-state
# simulator, on the RTL of the level and on a copy whose order wraps late

BUILD ?= build
SIMULATOR ?= poppy
# the link count of the level: 3 for the derivative adelboden_fec3
HUNT_LINKS ?= $(if $(filter adelboden_fec3,$(TOP)),3,2)
HUNT_THREADS ?= 4
HUNT_DIR ?= $(BUILD)/hunt/links$(HUNT_LINKS)
HUNT_BAD_DIR ?= $(BUILD)/hunt/mutant
# a hunt takes about 2.1 million clk_f cycles: about a minute in Verilator and seconds in the simulator
HUNT_BUILD_TIMEOUT ?= 900
HUNT_TIMEOUT ?= 1200

# the level's sources, or the RTL of the top when this file is read alone
HUNT_RTL ?= $(if $(RTL),$(RTL),$(sort $(wildcard rtl/*.v)) $(if $(filter 3,$(HUNT_LINKS)),rtl/derivative/adelboden_fec3.v))
HUNT_BENCH := $(sort $(wildcard tb/models/*.v)) tb/hunt_tb.sv
HUNT_BAD_RTL = $(patsubst rtl/%,$(HUNT_BAD_DIR)/rtl/%,$(HUNT_RTL))
# the revision and the speed grade take link_registers.v from the patched copy, written first
HUNT_SOURCES := $(if $(GRADE_LEVEL),grade-copy,$(if $(ECO_LEVEL),eco-copy-locked))

# hunt_verilator FILES OUT_DIR: builds and runs the bench, and leaves the run's exit status in OUT_DIR/verilator.status
define hunt_verilator
	rm -rf $(2)/verilator $(2)/verilator.log $(2)/verilator.status
	mkdir -p $(2)/verilator
	timeout $(HUNT_BUILD_TIMEOUT) verilator --binary --timing -j $(HUNT_THREADS) -Wno-fatal -Wno-WIDTH -Wno-UNOPTFLAT \
	    -Wno-TIMESCALEMOD -Wno-LATCH -DLINKS=$(HUNT_LINKS) --top-module hunt_tb --Mdir $(2)/verilator \
	    $(1) > $(2)/verilator/build.log 2>&1 \
	    || (tail -n 30 $(2)/verilator/build.log; echo "hunt: Verilator build in $(2) failed"; false)
	start=$$(date +%s); \
	timeout $(HUNT_TIMEOUT) $(2)/verilator/Vhunt_tb +verilator+quiet > $(2)/verilator.log 2>&1; \
	status=$$?; echo $$status > $(2)/verilator.status; \
	echo "hunt: Verilator at $(HUNT_LINKS) links ran $$(( $$(date +%s) - start )) s, exit $$status"
endef

# hunt_poppy FILES OUT_DIR: as hunt_verilator, in the four-state simulator
define hunt_poppy
	rm -rf $(2)/poppy.log $(2)/poppy.status
	mkdir -p $(2)
	start=$$(date +%s); \
	timeout $(HUNT_TIMEOUT) $(SIMULATOR) sim $(1) --top hunt_tb -DLINKS=$(HUNT_LINKS) \
	    --threads $(HUNT_THREADS) --build-threads $(HUNT_THREADS) --cache $(2)/poppy_cache > $(2)/poppy.log 2>&1; \
	status=$$?; echo $$status > $(2)/poppy.status; \
	echo "hunt: $(SIMULATOR) at $(HUNT_LINKS) links ran $$(( $$(date +%s) - start )) s, exit $$status"
endef

# pass only if the run exited 0 and its last line is the pass line
define hunt_verdict
	@test "$$(cat $(1).status)" = 0 -a "$$(tail -n 1 $(1).log)" = "HUNT PASS" \
	    || (tail -n 40 $(1).log; echo "hunt-test: $(1).log does not end in HUNT PASS (exit $$(cat $(1).status))"; false)
	@grep '^HUNT' $(1).log
endef

# pass only if the run failed by itself with a HUNT FAIL line, not by a time-out (exit 124)
define hunt_bad_verdict
	@status=$$(cat $(1).status); \
	if [ "$$status" = 0 ] || [ "$$status" = 124 ] || [ "$$(tail -n 1 $(1).log)" = "HUNT PASS" ] || \
	    ! grep -q '^HUNT FAIL' $(1).log; then \
	    tail -n 20 $(1).log; echo "hunt-test-bad: $(1).log did not fail with a HUNT FAIL line (exit $$status)"; exit 1; \
	fi
	@grep '^HUNT FAIL' $(1).log | head -n 8
endef

.PHONY: hunt-test hunt-verilator hunt-poppy hunt-test-bad hunt-mutant
hunt-test: hunt-verilator hunt-poppy

hunt-verilator: $(HUNT_SOURCES) $(HUNT_RTL) $(HUNT_BENCH)
	$(call hunt_verilator,$(HUNT_RTL) $(HUNT_BENCH),$(HUNT_DIR))
	$(call hunt_verdict,$(HUNT_DIR)/verilator)

hunt-poppy: $(HUNT_SOURCES) $(HUNT_RTL) $(HUNT_BENCH)
	$(call hunt_poppy,$(HUNT_RTL) $(HUNT_BENCH),$(HUNT_DIR))
	$(call hunt_verdict,$(HUNT_DIR)/poppy)

# copy of rtl/ whose candidate order wraps late: after candidate 5,281 it tries A0 + 2,641 and A0 - 2,641 before
# it returns to A0
hunt-mutant:
	rm -rf $(HUNT_BAD_DIR)/rtl
	mkdir -p $(HUNT_BAD_DIR)
	cp -r rtl $(HUNT_BAD_DIR)/rtl
	sed "62s/step_bit == 7'd0;/step_bit == 7'd1;/" rtl/codeword_lock.v > $(HUNT_BAD_DIR)/rtl/codeword_lock.v
	sed -n 62p $(HUNT_BAD_DIR)/rtl/codeword_lock.v | grep -q "step_bit == 7'd1;" \
	    || (echo "hunt-mutant: line 62 of rtl/codeword_lock.v does not hold step_bit == 7'd0;"; false)
	test "$$(diff rtl/codeword_lock.v $(HUNT_BAD_DIR)/rtl/codeword_lock.v | grep -c '^[<>]')" = 2

hunt-test-bad: $(HUNT_SOURCES) hunt-mutant $(HUNT_RTL) $(HUNT_BENCH)
	$(call hunt_verilator,$(HUNT_BAD_RTL) $(HUNT_BENCH),$(HUNT_BAD_DIR)/links$(HUNT_LINKS))
	$(call hunt_poppy,$(HUNT_BAD_RTL) $(HUNT_BENCH),$(HUNT_BAD_DIR)/links$(HUNT_LINKS))
	$(call hunt_bad_verdict,$(HUNT_BAD_DIR)/links$(HUNT_LINKS)/verilator)
	$(call hunt_bad_verdict,$(HUNT_BAD_DIR)/links$(HUNT_LINKS)/poppy)
