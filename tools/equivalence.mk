# equivalence of the placed netlist with the RTL, by eqcheck

EQUIV_DIR := $(BUILD)/ci/equivalence
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 1800
EQUIV_PLACED_DB ?= $(RESULTS)/3_place.odb

empty :=
space := $(empty) $(empty)
comma := ,

# registers are left free and matched by behaviour after the first ticks. a job that names the reset cannot
# settle the divider, whose clear follows a change of the reset request, and pairing registers by name fails
# on bits that synthesis renamed.
# eqcheck refuses symbolic links and inputs in its working folder, so it runs in the real folder with the
# inputs one level below.
define equivalence_job
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/placed.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach library,$(SYNTH_LIBS),'$(library)')))]
mode: settled
golden_x: free
coarse_cells: true
clock: ['clk_f']
control_rule: off
constants: {scan_en: 0}
hints: ['inputs/stages']
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_WALL_S)
report_json: report.json
log_file: eqcheck.log
endef
export equivalence_job

.PHONY: equivalence
equivalence: $(RESULTS)/3_place.def $(NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	$(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/inputs/reference.findings -o $(EQUIV_DIR)/inputs/reference.v $(RTL) \
	    > $(EQUIV_DIR)/reference.log 2>&1 || (tail -20 $(EQUIV_DIR)/reference.log; false)
	PLACED_DB=$(EQUIV_PLACED_DB) NETLIST=$(EQUIV_DIR)/inputs/placed.v $(ROUTER) tools/eqcheck_job.tcl \
	    > $(EQUIV_DIR)/netlist.log 2>&1 || (tail -20 $(EQUIV_DIR)/netlist.log; false)
	printf '%s\n' "$$equivalence_job" > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -E 'Verdict|PASS|EQUIVALENT' run.log | tail -5; \
	    echo "equivalence: exit $$status, log in $(EQUIV_DIR)/run.log"; exit $$status
