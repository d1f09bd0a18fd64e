# equivalence of the placed netlist with the RTL, by eqcheck

EQUIV_DIR := $(BUILD)/ci/equivalence
EQUIV_BAD_DIR := $(BUILD)/ci/equivalence_bad
EQUIV_BAD_CASE := tests/cases/bad_equivalence_scan_data.tcl
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 600
EQUIV_PLACED_DB ?= $(RESULTS)/3_place.odb

empty :=
space := $(empty) $(empty)
comma := ,

# registers are left free and matched by behaviour after the first ticks, so the divider needs no reset state,
# which a held reset level would not give it. clk_h and clk_q are gated from clk_f inside the block, and only
# inputs can be listed as clocks.
# the read of the receive window past its end (slips above 80) is x in the RTL, so x of the reference may take
# any value. under golden_x: free the netlist would have to match every value there, and no proof is found.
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
golden_x: dont_care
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

# equivalence_run DIR CASE: reference, netlist from the placed database (damaged by CASE if given) and the job;
# leaves the exit code of eqcheck in DIR/status
define equivalence_run
	rm -rf $(1)
	mkdir -p $(1)/inputs
	cp -r $(SYNTH_DIR)/stages $(1)/inputs/stages
	$(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	    --findings $(1)/inputs/reference.findings -o $(1)/inputs/reference.v $(RTL) \
	    > $(1)/reference.log 2>&1 || (tail -20 $(1)/reference.log; false)
	CASE=$(2) PLACED_DB=$(EQUIV_PLACED_DB) NETLIST=$(1)/inputs/placed.v $(ROUTER) tools/eqcheck_job.tcl \
	    > $(1)/netlist.log 2>&1 || (tail -20 $(1)/netlist.log; false)
	printf '%s\n' "$$equivalence_job" > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; echo $$? > status; \
	    grep -E 'Found difference for|Verdict' run.log | tail -5
endef

.PHONY: equivalence equivalence-bad
equivalence: $(RESULTS)/3_place.def $(NETLIST)
	$(call equivalence_run,$(EQUIV_DIR),)
	@status=$$(cat $(EQUIV_DIR)/status); echo "equivalence: exit $$status, log in $(EQUIV_DIR)/run.log"; \
	    exit $$status

# the same job on a copy with one flip-flop miswired has to end as not equivalent (exit 1)
equivalence-bad: $(RESULTS)/3_place.def $(NETLIST)
	$(call equivalence_run,$(EQUIV_BAD_DIR),$(abspath $(EQUIV_BAD_CASE)))
	@status=$$(cat $(EQUIV_BAD_DIR)/status); grep '^damaged:' $(EQUIV_BAD_DIR)/netlist.log; \
	    echo "equivalence on a damaged copy: exit $$status, log in $(EQUIV_BAD_DIR)/run.log"; test "$$status" = 1

# the two-link netlist of this commit against that of release 1.1, register by register: the release's sources
# come from git and are synthesized in their own folder, where the release's own make writes its netlist
RELEASE_COMMIT := 1dc9d7e
RELEASE_DIR := $(BUILD)/release_equivalence

define release_job
input_paths: ['inputs/release.v', 'inputs/candidate.v']
verilog_design1_top: 'adelboden_fec'
verilog_design2_top: 'adelboden_fec'
liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach library,$(SYNTH_LIBS),'$(library)')))]
registers: paired
clock: ['clk_f']
control_rule: off
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_WALL_S)
report_json: report.json
log_file: eqcheck.log
endef
export release_job

.PHONY: release-equivalence
release-equivalence: build/synth/adelboden_fec.v
	test "$(TOP)" = adelboden_fec
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)/source/build $(RELEASE_DIR)/inputs
	git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_DIR)/source
	$(MAKE) --no-print-directory -C $(RELEASE_DIR)/source synth SYNTH_THREADS=$(SYNTH_THREADS) > $(RELEASE_DIR)/synth.log 2>&1 \
	    || (tail -20 $(RELEASE_DIR)/synth.log; false)
	cp $(RELEASE_DIR)/source/build/synth/adelboden_fec.v $(RELEASE_DIR)/inputs/release.v
	cp build/synth/adelboden_fec.v $(RELEASE_DIR)/inputs/candidate.v
	printf '%s\n' "$$release_job" > $(RELEASE_DIR)/job.yaml
	cd "$$(realpath $(RELEASE_DIR))" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -E 'Found difference for|Verdict' run.log | tail -3; exit $$status
