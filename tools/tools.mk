# tool bindings: synthesis, place and route, simulation and equivalence

SYNTHESIS := gatesyn
ROUTER_EXE := /usr/local/bin/laypnr
ROUTER := $(ROUTER_EXE) -exit
EQUIVALENCE := eqcheck
SIMULATOR := poppy

ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner, LVT first so that it sets the units and the main threshold voltage
SYNTH_VT_TAGS := LVT RVT SLVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VT_TAGS), \
    $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
    $(ASAP7_LIB)/fakeregfile_32x46.lib

SYNTH_EFFORT ?= high

# the derivative's die is 20% wider, and its placed paths ran 5% longer than the estimate that leaves out the
# constraints' late derate, so its synthesis counts that derate in; the two-link block keeps the defaults of
# its release
SYNTH_ESTIMATE ?= $(if $(filter adelboden_fec3,$(TOP)),derate 0.05)
SYNTH_THREADS ?= 8

# synthesize NETLIST REPORTS: run from the project root
define synthesize
	SYNTH_TOP='$(TOP)' SYNTH_FILES='$(RTL)' SYNTH_PARAMETERS='$(PARAMETERS)' SYNTH_SDC='$(SDC_FUNC)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_DONT_USE='$(DONT_USE)' SYNTH_EFFORT='$(SYNTH_EFFORT)' \
	SYNTH_THREADS='$(SYNTH_THREADS)' SYNTH_ESTIMATE='$(SYNTH_ESTIMATE)' \
	$(SYNTHESIS) tools/synth.tcl $(1) $(2) > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; false)
endef
