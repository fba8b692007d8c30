# ============================================================================
# Makefile  Build, test and sign-off entry points
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

-include flow/grade.mk
-include tools/tools.mk
-include flow/flow.mk
-include flow/top.mk
-include checks.mk
-include formal/model.mk
-include ci.mk
-include eco/eco1.mk
-include formal/reset_edges.mk
-include eco/eco1_layout.mk
-include flow/grade_build.mk
-include flow/handoff.mk

SIGNOFF ?= signoff

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

.PHONY: help bench bench-slice signoff

help:
	@echo "make ci         checks run on every landing"
	@echo "make bench      testbench runs at both levels through sign-off"
	@echo "make model      protocol models"
	@echo "make signoff    every level from a clean checkout to GDS, then sign-off"

bench:
	$(SIGNOFF) run signoff/mrl.toml --only lock,design,bench --out build/signoff/mrl.bench

bench-slice:
	$(SIGNOFF) run signoff/mrl_slice.toml --only lock,design,bench --out build/signoff/mrl_slice.bench

# ----------------------------------------------------------------------------
# Pictures of the routed levels for the README
# ----------------------------------------------------------------------------

# With GRADE set, the grade's routed top is drawn beside release 1.4's
.PHONY: images images-grade
images:
	mkdir -p doc/images
	SLICE_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" SLICE_DEF=$(SLICE_DIR)/final/mrl_slice.def \
	SLICE_IMAGE=doc/images/mrl_slice_routed.png SLICE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/mrl_slice/place_image.tcl > $(BUILD_DIR)/images_slice.log 2>&1
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(ECO1_FINAL)/mrl.def TOP_LEFS="$(TOP_LEFS)" TOP_RESOLUTION=0.25 TOP_SHOW_ROUTING=1 \
	TOP_IMAGE=doc/images/mrl_routed.png openroad -no_init -exit $(TOP_FLOW_DIR)/picture.tcl \
	  > $(BUILD_DIR)/images_top.log 2>&1

images-grade:
	@test -n "$(GRADE)" || { echo "images-grade: give GRADE, one of $(GRADES)"; exit 1; }
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(TOP_FINAL_DIR)/mrl.def TOP_LEFS="$(TOP_LEFS)" TOP_RESOLUTION=0.25 TOP_SHOW_ROUTING=1 \
	TOP_IMAGE=doc/images/mrl$(GRADE_SUFFIX)_routed.png openroad -no_init -exit $(TOP_FLOW_DIR)/picture.tcl \
	  > $(BUILD_DIR)/images_top.log 2>&1

# ----------------------------------------------------------------------------
# Every level to GDS, then sign-off and the project's own checks
# ----------------------------------------------------------------------------

# Every step runs even after an earlier one failed, so that one pass shows
# every miss. The layouts are built first, since each later step reads them.
# The speed grades follow release 1.4, each in its own build folder.
SIGNOFF_STEPS = slice-final slice-views top-gds slice-signoff top-signoff \
                slice-floorplan-check check-top-floorplan check-slvt check-clock-slice check-clock \
                check-flat-timing check-scan-slice check-scan-top check-x-control check-x-control-netlist \
                check-rc-fit check-stage-margins check-hold-gap check-clock-plan-slice check-clock-plan-top \
                check-reset-edges check-cases eco1-gds eco1-signoff eco1-checks $(GRADE_SIGNOFF_STEPS)
SIGNOFF_RESULTS = $(BUILD_DIR)/signoff/results.txt

# Name and sign-off folder of every level
SIGNOFF_DIRS    = mrl_slice:$(BUILD_DIR)/signoff/mrl_slice mrl:$(BUILD_DIR)/signoff/mrl \
                  mrl_eco1:$(BUILD_DIR)/signoff/mrl_eco1 $(GRADE_SIGNOFF_DIRS)

signoff:
	@test -z "$(GRADE)" || { echo "signoff: builds every grade itself, so give no GRADE"; exit 1; }
	@mkdir -p $(dir $(SIGNOFF_RESULTS))
	@rm -f $(SIGNOFF_RESULTS)
	@for step in $(SIGNOFF_STEPS); do \
	    start=$$(date +%s); \
	    echo "---- $$step"; \
	    if $(MAKE) --no-print-directory $$step; then verdict=PASS; else verdict=FAIL; fi; \
	    echo "$$verdict $$step $$(( $$(date +%s) - start )) s" | tee -a $(SIGNOFF_RESULTS); \
	done
	@for level in $(SIGNOFF_DIRS); do \
	    echo "$${level%%:*}: $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	      $${level#*:}/report.json 2>/dev/null || echo 'no verdict')"; \
	 done
	@failed=$$(grep -c '^FAIL' $(SIGNOFF_RESULTS)); \
	 echo "$$(grep -c '^PASS' $(SIGNOFF_RESULTS)) passed, $$failed failed"; \
	 test $$failed -eq 0
