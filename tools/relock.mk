# divided clocks from every divider state, gated clocks of a disabled link, in the four-state simulator

CLOCK_DIR ?= $(BUILD)/clocks
CLOCK_THREADS ?= 4
CLOCK_TESTS := divider_start divider_upset disabled_gates

.PHONY: clock-checks
clock-checks: $(RTL) tb/clock_checks_tb.sv
	mkdir -p $(CLOCK_DIR)
	for test in $(CLOCK_TESTS); do \
	    timeout 600 $(SIMULATOR) sim $(RTL) tb/models/*.v tb/clock_checks_tb.sv --top clock_checks_tb +test=$$test \
	        --threads $(CLOCK_THREADS) --build-threads $(CLOCK_THREADS) --cache $(CLOCK_DIR)/cache \
	        > $(CLOCK_DIR)/$$test.log 2>&1; \
	    status=$$?; \
	    grep '^CLOCKS' $(CLOCK_DIR)/$$test.log | tail -n 8; \
	    if [ $$status -ne 0 ] || [ "$$(grep '^CLOCKS' $(CLOCK_DIR)/$$test.log | tail -n 1)" != "CLOCKS PASS $$test" ]; then \
	        tail -n 20 $(CLOCK_DIR)/$$test.log; echo "clock-checks: $$test failed (exit $$status)"; exit 1; \
	    fi; \
	done
