# ============================================================================
# Makefile  Build, test and sign-off entry points
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

-include tools/tools.mk
-include flow/flow.mk
-include flow/top.mk
-include checks.mk
-include formal/model.mk
-include ci.mk

SIGNOFF ?= signoff

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

.PHONY: help bench bench-slice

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

.PHONY: images
images:
	mkdir -p doc/images
	SLICE_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" SLICE_DEF=$(SLICE_DIR)/final/mrl_slice.def \
	SLICE_IMAGE=doc/images/mrl_slice_routed.png SLICE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/mrl_slice/place_image.tcl > $(BUILD_DIR)/images_slice.log 2>&1
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(TOP_DIR)/final/mrl.def TOP_LEFS="$(TOP_LEFS)" TOP_RESOLUTION=0.25 \
	TOP_IMAGE=doc/images/mrl_routed.png openroad -no_init -exit $(TOP_FLOW_DIR)/picture.tcl \
	  > $(BUILD_DIR)/images_top.log 2>&1
