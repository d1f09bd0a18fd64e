# the project's own reports on the final layout: clock insertion, skew and crossing skew at SS and FF,
# and the threshold-voltage share

REPORTS_DIR := $(BUILD)/reports
FINAL_DEF ?= $(RESULTS)/6_final.def
FINAL_SPEF ?= $(RESULTS)/6_final_extracted.spef

.PHONY: clock-report vt-share own-reports
clock-report:
	mkdir -p $(REPORTS_DIR)
	jobs=; for corner in SS FF; do \
	    DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) SDC=$(SDC_FUNC) CORNER=$$corner REPORT=$(REPORTS_DIR)/clock_$$corner.txt \
	    openroad -no_init -exit scripts/clock_report.tcl > $(REPORTS_DIR)/clock_$$corner.log 2>&1 & jobs="$$jobs $$!"; \
	done; status=0; for job in $$jobs; do wait $$job || status=1; done; \
	cat $(REPORTS_DIR)/clock_SS.txt $(REPORTS_DIR)/clock_FF.txt || status=1; exit $$status

vt-share:
	mkdir -p $(REPORTS_DIR)
	python3 scripts/vt_share.py $(FINAL_DEF) | tee $(REPORTS_DIR)/vt_share.txt

own-reports: clock-report vt-share

# the README's picture: the final layout, drawn by openroad and scaled down (Debian package imagemagick)
.PHONY: readme-picture
readme-picture: $(RESULTS)/6_final.def
	mkdir -p $(REPORTS_DIR)
	STAGE=$(RESULTS)/6_final PICTURE=$(abspath $(REPORTS_DIR))/layout_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl > $(REPORTS_DIR)/picture.log 2>&1
	convert $(REPORTS_DIR)/layout_full.png -resize 640x -colors 32 doc/layout.png

# hold buffers on the paths into the macro inputs (design review R2)
.PHONY: macro-hold
macro-hold:
	STAGE=$(RESULTS)/6_final $(ROUTER) scripts/macro_hold_buffers.tcl | tail -1
