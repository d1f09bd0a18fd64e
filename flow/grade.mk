# speed grades of the three-link derivative: new base layers built from the patched copy of release 2.2, with its
# counter hold, and the grade's own constraints and pin table (Makefile)

ifneq ($(GRADE_LEVEL),)

# the patched copy of the metal revision: RTL, model, bench and regenerated vectors
GRADE_COPY_LEVEL := adelboden_fec3_eco1
GRADE_COPY := build/$(GRADE_COPY_LEVEL)/patched

RTL := $(patsubst rtl/link_registers.v,$(GRADE_COPY)/rtl/link_registers.v,$(RTL))

# the ECO's setup targets of release 2.1 (flow/eco.tcl) keep the 24G grade's slack; the grade repairs to a few
# ps above its own constraints
ECO_SETUP_TARGETS := clk_f 5 clk_h 10 clk_q 10

# the grade's own bench: the revision's patched bench with grade/tb_25g.patch on top, in the level's build folder
GRADE_BENCH := $(BUILD)/patched/tb/adelboden_fec_tb.sv
GRADE_BENCH_PATCH := grade/tb_25g.patch

# patch refuses fuzz, so a patch that no longer fits the revision's bench fails here
.PHONY: grade-copy
grade-copy:
	$(call copy_patched,$(GRADE_COPY_LEVEL))
	mkdir -p $(dir $(GRADE_BENCH))
	patch -s -F0 -r - -o - $(GRADE_COPY)/tb/adelboden_fec_tb.sv $(GRADE_BENCH_PATCH) > $(GRADE_BENCH).new
	mv $(GRADE_BENCH).new $(GRADE_BENCH)

$(STAMPS)/synth.sum: grade-copy
ci-function: grade-copy
xstate clock-checks relock-rtl equivalence equivalence-bad: grade-copy

# the pin table is written again from release 2.1's routed DEF, and the committed one must be the same
.PHONY: pin-table
pin-table:
	$(MAKE) --no-print-directory finish LEVEL=adelboden_fec3
	mkdir -p $(BUILD)/pins
	python3 scripts/pin_table.py --def build/adelboden_fec3/flow/results/asap7/adelboden_fec3/base/6_final.def \
	    --out $(BUILD)/pins/pins.tsv
	diff $(PIN_TABLE) $(BUILD)/pins/pins.tsv || { echo "pin-table: $(PIN_TABLE) differs from the DEF"; false; }

endif

# release 2.1's routed database timed with the grade's constraints: every endpoint's worst setup slack at SS and
# hold slack at FF on the extracted parasitics, tabled by clock pair and by unit and path class
WALL_BASE := build/adelboden_fec3/flow/results/asap7/adelboden_fec3/base
WALL_DIR := $(BUILD)/wall

.PHONY: wall
wall:
	$(MAKE) --no-print-directory finish LEVEL=adelboden_fec3
	mkdir -p $(WALL_DIR)
	jobs=; for corner in slow fast; do \
	    STAGE=$(WALL_BASE)/6_final SPEF=$(WALL_BASE)/6_final_extracted.spef SDC=$(SDC_FUNC) CORNER=$$corner \
	    ENDPOINTS=$(WALL_DIR)/endpoints_$$corner.tsv FLOW_HOME=$(FLOW_HOME) \
	    $(ROUTER) scripts/wall_endpoints.tcl > $(WALL_DIR)/endpoints_$$corner.log 2>&1 & jobs="$$jobs $$!"; \
	done; status=0; for job in $$jobs; do wait $$job || status=1; done; exit $$status
	python3 scripts/wall_table.py --setup $(WALL_DIR)/endpoints_slow.tsv --hold $(WALL_DIR)/endpoints_fast.tsv \
	    > $(WALL_DIR)/wall.txt
	cat $(WALL_DIR)/wall.txt
