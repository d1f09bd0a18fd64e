# unit test of the decode core, in Verilator and in the four-state simulator

BUILD ?= build
SIMULATOR ?= poppy
# the link count of the level: 3 for the derivative adelboden_fec3
DECODE_LINKS ?= $(if $(filter adelboden_fec3,$(TOP)),3,2)
DECODE_THREADS ?= 4
DECODE_DIR ?= $(BUILD)/decode/links$(DECODE_LINKS)
DECODE_FILES := rtl/bm_solver.v rtl/chien_forney.v rtl/gf_multiply.v rtl/gf_linear.v rtl/clock_gate.v \
    tb/models/ICGx4_ASAP7_75t_L.v tb/decode_tb.sv
DECODE_CASES := $(wildcard tests/cases/decode_*.hex)

# pass only if the bench's last line is the pass line
define decode_verdict
	@test "$$(tail -n 1 $(1))" = "DECODE PASS" || (tail -n 40 $(1); echo "decode-test: $(1) does not end in DECODE PASS"; false)
	@grep '^DECODE' $(1)
endef

.PHONY: decode-test decode-verilator decode-poppy decode-cases-check
decode-test: decode-cases-check decode-verilator decode-poppy

decode-cases-check:
	python3 model/make_decode_cases.py --check

decode-verilator: $(DECODE_FILES) $(DECODE_CASES)
	rm -rf $(DECODE_DIR)/verilator
	mkdir -p $(DECODE_DIR)/verilator
	verilator --binary --timing -j $(DECODE_THREADS) -Wno-fatal -Wno-WIDTH -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-LATCH \
	    -DDECODE_LINKS=$(DECODE_LINKS) --top-module decode_tb --Mdir $(DECODE_DIR)/verilator \
	    $(DECODE_FILES) > $(DECODE_DIR)/verilator/build.log 2>&1 \
	    || (tail -n 30 $(DECODE_DIR)/verilator/build.log; false)
	timeout 300 $(DECODE_DIR)/verilator/Vdecode_tb +verilator+quiet > $(DECODE_DIR)/verilator.log 2>&1 \
	    || (tail -n 30 $(DECODE_DIR)/verilator.log; false)
	$(call decode_verdict,$(DECODE_DIR)/verilator.log)

decode-poppy: $(DECODE_FILES) $(DECODE_CASES)
	mkdir -p $(DECODE_DIR)
	timeout 1200 $(SIMULATOR) sim $(DECODE_FILES) --top decode_tb -DDECODE_LINKS=$(DECODE_LINKS) \
	    --threads $(DECODE_THREADS) --build-threads $(DECODE_THREADS) --cache $(DECODE_DIR)/poppy_cache \
	    > $(DECODE_DIR)/poppy.log 2>&1 || (tail -n 30 $(DECODE_DIR)/poppy.log; false)
	$(call decode_verdict,$(DECODE_DIR)/poppy.log)
