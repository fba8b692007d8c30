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
