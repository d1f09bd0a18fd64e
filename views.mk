# hand-off views: GDS, abstract LEF, timing models at SS and FF, netlist, SPEF and the SDC of both modes; the
# models come from the functional constraints without the port driving cell, which would count into every arc
VIEWS := $(BUILD)/views

.PHONY: views
views: $(RESULTS)/6_final.gds
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/adelboden_fec.gds
	cp $(SDC_FUNC) $(SDC_SHIFT) $(VIEWS)/
	grep -v '^set_driving_cell' $(SDC_FUNC) > $(VIEWS)/model.sdc
	for corner in slow fast; do \
	    STAGE=$(RESULTS)/6_final SDC=$(abspath $(VIEWS))/model.sdc CORNER=$$corner VIEWS=$(abspath $(VIEWS)) \
	    FLOW_HOME=$(FLOW_HOME) $(ROUTER) flow/write_views.tcl > $(VIEWS)/views_$$corner.log 2>&1 || exit 1; \
	done
	ls $(VIEWS)
