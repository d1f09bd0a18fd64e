# targets here must not become the default goal of the Makefile
ci_default_goal := $(.DEFAULT_GOAL)

include tools/equivalence.mk

CI_DIR := $(BUILD)/ci
SIGNOFF_CONFIG := signoff/$(CONFIG).toml
# coverage joins these from RTL freeze on
CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage
SIGNOFF_JOBS ?=
SIGNOFF_RUN := signoff run $(SIGNOFF_CONFIG) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
PLACED_DEF := $(RESULTS)/3_place.def
FLOORPLAN_DEF := $(RESULTS)/2_floorplan.def

# the bad inputs that the floorplan check must reject, each with the item that must fail on it
CI_BAD_FLOORPLANS := tests/cases/bad_floorplan_macro_r90.tcl:orientation tests/cases/bad_floorplan_spare_outside.tcl:spares \
    $(if $(PIN_TABLE),tests/cases/bad_floorplan_pin_moved.tcl:pins)

CI_STEPS := ci-function ci-hunt ci-model ci-place ci-placed-check ci-equivalence ci-equivalence-bad ci-early ci-floorplan ci-floorplan-bad

# a step with its name and time
define timed
	@start=$$(date +%s); echo "ci: $(1)"; \
	( $(2) ); status=$$?; \
	echo "ci: $(1) took $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status
endef

CI_LAYOUT_STEPS := ci-model ci-place ci-placed-check ci-equivalence ci-equivalence-bad ci-early ci-floorplan ci-floorplan-bad

# the levels side by side, each on a share of the machine, with the counts of all added up. The patched copies
# are written first, because the speed grades' function checks read them from the start.
CI_THREADS ?= 4

.PHONY: ci ci-copies ci-level $(CI_STEPS)
ci:
	@mkdir -p build/ci
	@$(MAKE) --no-print-directory ci-copies > build/ci/copies.log 2>&1 \
	    && echo "ci: 1 passed, 0 failed" >> build/ci/copies.log || echo "ci: 0 passed, 1 failed" >> build/ci/copies.log; \
	jobs=; for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory ci-level LEVEL=$$level FLOW_THREADS=$(CI_THREADS) EQUIV_THREADS=$(CI_THREADS) \
	        SYNTH_THREADS=$(CI_THREADS) SIGNOFF_JOBS=$(CI_THREADS) HUNT_THREADS=$(CI_THREADS) > build/ci/$$level.log 2>&1 & jobs="$$jobs $$!"; \
	done; for job in $$jobs; do wait $$job; done; \
	passed=0; failed=0; \
	for level in copies $(LEVELS); do \
	    sed "s/^/$$level: /" build/ci/$$level.log; \
	    counts=$$(grep -E '^ci: [0-9]+ passed, [0-9]+ failed$$' build/ci/$$level.log | tail -1); \
	    if [ -z "$$counts" ]; then failed=$$((failed + 1)); continue; fi; \
	    set -- $$counts; passed=$$((passed + $$2)); failed=$$((failed + $$4)); \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	exit $$(( failed > 0 ))

ci-copies:
	$(call timed,patched copies,for level in $(ECO_LEVELS); do $(call copy_patched,$$level) || exit 1; done)

# the function checks (bench and mutants) and the hunt test run beside the layout steps, which run in order
ci-level:
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory ci-function > $(CI_DIR)/function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci-hunt > $(CI_DIR)/hunt.log 2>&1 & hunt=$$!; \
	passed=0; failed=0; \
	for step in $(CI_LAYOUT_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); break; fi; \
	done; \
	if wait $$function; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	if wait $$hunt; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	cat $(CI_DIR)/function.log $(CI_DIR)/hunt.log; \
	echo "ci: $$passed passed, $$failed failed"; \
	exit $$(( failed > 0 ))

ci-function:
	$(call timed,function,$(SIGNOFF_RUN) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function)

# the hunt through every alignment, and the same bench on a copy whose candidate order wraps late
ci-hunt:
	$(call timed,hunt,$(MAKE) --no-print-directory hunt-test hunt-test-bad)

ci-model:
	$(call timed,model,python3 model/test_model.py && python3 model/make_cases.py --check)

ci-place:
	$(call timed,place,$(MAKE) --no-print-directory place)

ci-placed-check: ci-place
	mkdir -p $(CI_DIR)/placed
	$(call timed,placed check,status=0; \
	    for mode in func shift; do \
	        PLACED_DEF=$(PLACED_DEF) SDC=$(SDC_DIR)/$$mode.sdc MODE=$$mode REPORT_DIR=$(CI_DIR)/placed \
	        $(ROUTER) scripts/check_placed.tcl > $(CI_DIR)/placed/$$mode.log 2>&1 || status=1; \
	        grep -E '^(pass|FAIL|note) |items pass' $(CI_DIR)/placed/$$mode.log || status=1; \
	    done; exit $$status)

ci-equivalence: ci-place
	$(call timed,equivalence,$(MAKE) --no-print-directory equivalence)

# the proof has to find a flip-flop wired to its scan net in a damaged copy
ci-equivalence-bad: ci-place
	$(call timed,equivalence on a bad input,$(MAKE) --no-print-directory equivalence-bad)

ci-early: ci-place
	$(call timed,early,$(SIGNOFF_RUN) --early $(PLACED_DEF) --out $(CI_DIR)/early)

ci-floorplan: ci-place
	$(call timed,floorplan check,$(MAKE) --no-print-directory floorplan-check)

# the floorplan check on the placed design as it stands, and a damaged copy written over it for the planted faults
.PHONY: floorplan-check floorplan-damage
floorplan-check:
	mkdir -p $(CI_DIR)/floorplan
	DESIGN=$(TOP) FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$(PLACED_DEF) FLOW_CONFIG=flow/config.mk SDC=$(SDC_FUNC) \
	    PIN_TABLE=$(PIN_TABLE) $(ROUTER) scripts/check_floorplan.tcl > $(CI_DIR)/floorplan/check.log 2>&1; status=$$?; \
	    grep -E '^(pass|FAIL|note) |^hierarchy:|items pass|^Error' $(CI_DIR)/floorplan/check.log || status=1; exit $$status

floorplan-damage:
	test -n "$(CASE)"
	mkdir -p $(CI_DIR)/floorplan
	SOURCE_DEF=$(PLACED_DEF) CASE=$(CASE) BAD_DEF=$(PLACED_DEF) \
	    $(ROUTER) scripts/write_bad_copy.tcl > $(CI_DIR)/floorplan/damage.log 2>&1 || (tail -5 $(CI_DIR)/floorplan/damage.log; false)

# the check has to reject each damaged copy of the placed design on the expected item, and not by crashing
ci-floorplan-bad: ci-place
	mkdir -p $(CI_DIR)/floorplan
	$(call timed,floorplan check on bad inputs,\
	    for entry in $(CI_BAD_FLOORPLANS); do \
	    case=$${entry%:*}; item=$${entry##*:}; base=$(CI_DIR)/floorplan/bad_$$(basename $$case .tcl); \
	    SOURCE_DEF=$(PLACED_DEF) CASE=$$case BAD_DEF=$$base.def \
	    $(ROUTER) scripts/write_bad_copy.tcl > $${base}_write.log 2>&1 || { tail -5 $${base}_write.log; exit 1; }; \
	    DESIGN=$(TOP) FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$$base.def FLOW_CONFIG=flow/config.mk \
	    SDC=$(SDC_FUNC) PIN_TABLE=$(PIN_TABLE) $(ROUTER) scripts/check_floorplan.tcl > $$base.log 2>&1 \
	    && { echo "the check passed $$case"; exit 1; }; \
	    grep -E "^FAIL $$item:" $$base.log \
	    || { echo "the check did not fail $$item on $$case"; tail -20 $$base.log; exit 1; }; \
	    grep -q 'items pass' $$base.log \
	    || { echo "the check did not finish on $$case"; exit 1; }; \
	    done)

.DEFAULT_GOAL := $(ci_default_goal)

# the reserve mutant of rtl/tx_ingress.v:87 that the bench cannot catch: the write enable of the last entry stuck
# at 1 is proved to change no output of the module, and the same proof must fail with the entry before it
RESERVE_PROOF_DIR := $(BUILD)/reserve_proof
RESERVE_ENTRY ?= DEPTH - 1

define reserve_proof_script
[options]
mode prove

[engines]
abc pdr

[script]
read_verilog tx_ingress.v
read_verilog tx_ingress_mutant.v
read_verilog -formal reserve_miter.sv
prep -top reserve_miter

[files]
$(abspath rtl/tx_ingress.v)
$(abspath $(RESERVE_PROOF_DIR))/tx_ingress_mutant.v
$(abspath tests/cases/reserve_miter.sv)
endef
export reserve_proof_script

.PHONY: reserve-proof reserve-proof-bad
reserve-proof: rtl/tx_ingress.v tests/cases/reserve_miter.sv
	rm -rf $(RESERVE_PROOF_DIR)
	mkdir -p $(RESERVE_PROOF_DIR)
	sed -e 's/^module tx_ingress (/module tx_ingress_mutant (/' \
	    -e "s/if (push && {29'd0, write_index} == i) begin/if (push \&\& ({29'd0, write_index} == i || i == $(RESERVE_ENTRY))) begin/" \
	    rtl/tx_ingress.v > $(RESERVE_PROOF_DIR)/tx_ingress_mutant.v
	grep -q 'i == $(RESERVE_ENTRY)' $(RESERVE_PROOF_DIR)/tx_ingress_mutant.v || (echo "reserve-proof: the write enable was not found"; false)
	printf '%s\n' "$$reserve_proof_script" > $(RESERVE_PROOF_DIR)/reserve.sby
	cd $(RESERVE_PROOF_DIR) && timeout 600 sby -f reserve.sby > reserve.log 2>&1; \
	    status=$$?; grep 'summary:.*returned\|DONE' reserve.log; test $$status -eq 0 && grep -q 'DONE (PASS, rc=0)' reserve.log

reserve-proof-bad:
	! $(MAKE) --no-print-directory reserve-proof RESERVE_ENTRY='DEPTH - 2' RESERVE_PROOF_DIR=$(BUILD)/reserve_proof_bad
	grep -q 'DONE (FAIL, rc=2)' $(BUILD)/reserve_proof_bad/reserve.log
