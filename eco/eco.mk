# revisions built from copies of the released sources with the patches of this folder applied. the copies live
# in the level's build folder, so rtl/, model/, tb/ and tests/cases stay as released

# the patched copy of a revision is written under a lock, because the speed grades' synthesis and the CI jobs may
# ask for it at the same time, and two writers would race on its stamps and vectors
copy_patched = mkdir -p build/$(1) && flock build/$(1)/copy.lock $(MAKE) --no-print-directory eco-copy LEVEL=$(1)

ifneq ($(filter $(ECO_LEVELS),$(LEVEL)),)

ECO_COPY := $(BUILD)/patched
ECO_VECTOR := $(ECO_COPY)/tests/cases/config_kat.hex
ECO_BENCH := $(if $(wildcard eco/tb.patch),$(ECO_COPY)/tb/adelboden_fec_tb.sv)

RTL := $(patsubst rtl/link_registers.v,$(ECO_COPY)/rtl/link_registers.v,$(RTL))

$(eval $(call stamp,eco_rtl,rtl/link_registers.v eco/link_registers.patch))
$(eval $(call stamp,eco_model,$(sort $(wildcard model/*.py)) eco/model.patch))
$(eval $(call stamp,eco_bench,tb/adelboden_fec_tb.sv $(wildcard eco/tb.patch)))

.PHONY: eco-copy
eco-copy: $(ECO_COPY)/rtl/link_registers.v $(ECO_VECTOR) $(ECO_BENCH)

# patch refuses fuzz, so a patch that no longer fits the released file fails here
$(ECO_COPY)/rtl/link_registers.v: $(STAMPS)/eco_rtl.sum
	mkdir -p $(@D)
	patch -s -F0 -r - -o - rtl/link_registers.v eco/link_registers.patch > $@.new
	mv $@.new $@

$(ECO_COPY)/model/adelboden_model.py: $(STAMPS)/eco_model.sum
	rm -rf $(ECO_COPY)/model
	mkdir -p $(ECO_COPY)/model
	cp model/*.py $(ECO_COPY)/model/
	patch -s -F0 -r - -d $(ECO_COPY) -p1 < eco/model.patch

$(ECO_COPY)/tb/adelboden_fec_tb.sv: $(STAMPS)/eco_bench.sum
	mkdir -p $(@D)
	patch -s -F0 -r - -o - tb/adelboden_fec_tb.sv eco/tb.patch > $@.new
	mv $@.new $@

# vectors of the patched model: every file but the configuration vector must equal the released one, and the
# model's own tests run against the new set before it replaces the old
$(ECO_VECTOR): $(ECO_COPY)/model/adelboden_model.py
	rm -rf $(ECO_COPY)/cases.new
	mkdir -p $(ECO_COPY)/cases.new
	python3 $(ECO_COPY)/model/make_cases.py --out $(ECO_COPY)/cases.new > /dev/null
	for file in $(ECO_COPY)/cases.new/*.hex; do \
	    name=$$(basename $$file); \
	    test $$name = config_kat.hex || cmp -s $$file tests/cases/$$name \
	        || { echo "eco-copy: the patched model changes $$name"; exit 1; }; \
	done
	diff tests/cases/config_kat.hex $(ECO_COPY)/cases.new/config_kat.hex || true
	rm -rf $(ECO_COPY)/tests/cases
	mkdir -p $(ECO_COPY)/tests
	mv $(ECO_COPY)/cases.new $(ECO_COPY)/tests/cases
	python3 $(ECO_COPY)/model/test_model.py > $(ECO_COPY)/model_tests.log 2>&1 \
	    || { tail -30 $(ECO_COPY)/model_tests.log; rm -f $@; exit 1; }
	tail -1 $(ECO_COPY)/model_tests.log

# the level's own targets take the copy under the same lock as the speed grades, which write it beside them
.PHONY: eco-copy-locked
eco-copy-locked:
	$(call copy_patched,$(LEVEL))

$(STAMPS)/synth.sum: eco-copy-locked
xstate clock-checks relock-rtl equivalence equivalence-bad ci-function: eco-copy-locked

# the level is laid out from its synthesized netlist like the others (Makefile); its pictures and spare table go
# to files of its own
SPARE_TABLE := doc/spare_groups_fec3_eco1.rst
README_PICTURE := doc/layout_fec3_eco1.png
UNITS_PICTURE := doc/layout_units_fec3_eco1.png

endif
