# ============================================================================
# ci.mk  Checks run on every landing
# ============================================================================

SIGNOFF          ?= signoff
BUILD_DIR        ?= build
CI_DIR            = $(BUILD_DIR)/ci
CI_JOBS          ?= 2
CI_MUTANT_JOBS   ?= 8
SLICE_PLACED_DEF ?= $(BUILD_DIR)/mrl_slice/place/mrl_slice.def
TOP_NETLIST      ?= $(BUILD_DIR)/mrl/synth/mrl.v

# Steps run in this order. Every step runs even after an earlier one failed,
# and a step whose input was not built fails.
CI_STEPS = slice-bench top-bench eco1-design slice-place slice-equiv slice-early \
           top-synth top-early slice-floorplan-check

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/results.txt
	@for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    echo "---- $$step"; \
	    if $(MAKE) --no-print-directory ci-$$step; then verdict=PASS; else verdict=FAIL; fi; \
	    echo "$$verdict $$step $$(( $$(date +%s) - start )) s" | tee -a $(CI_DIR)/results.txt; \
	done
	@passed=$$(grep -c '^PASS' $(CI_DIR)/results.txt); \
	 failed=$$(grep -c '^FAIL' $(CI_DIR)/results.txt); \
	 echo "$$passed passed, $$failed failed"; \
	 test $$failed -eq 0

# ---- Sources and testbench -------------------------------------------------

ci-slice-bench:
	$(SIGNOFF) run signoff/mrl_slice.toml -j $(CI_MUTANT_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/mrl_slice.bench

ci-top-bench:
	$(SIGNOFF) run signoff/mrl.toml -j $(CI_MUTANT_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/mrl.bench

# The top with ECO 1: the patches applied to a copy, the lock and the design
# file of the ECO's configuration, then the early check on the synthesized
# patched RTL. The ECO's bench, coverage and mutants run in make signoff,
# since CI already takes about 1,350 s against the 20 minutes it aims at.
ci-eco1-design:
	$(MAKE) --no-print-directory eco1-source eco1-synth
	$(SIGNOFF) run signoff/mrl_eco1.toml -j $(CI_JOBS) --only lock,design --out $(CI_DIR)/mrl_eco1.design
	$(SIGNOFF) run signoff/mrl_eco1.toml -j $(CI_JOBS) --early $(ECO1_NETLIST) --out $(CI_DIR)/mrl_eco1.early

# ---- Slice through global placement ----------------------------------------

ci-slice-place:
	$(MAKE) --no-print-directory slice-place
	test -s $(SLICE_PLACED_DEF)

ci-slice-equiv:
	$(MAKE) --no-print-directory slice-equiv

ci-slice-floorplan-check:
	$(MAKE) --no-print-directory slice-floorplan-check

# ---- Constraints at every level --------------------------------------------

ci-slice-early:
	test -s $(SLICE_PLACED_DEF)
	$(SIGNOFF) run signoff/mrl_slice.toml -j $(CI_JOBS) --early $(SLICE_PLACED_DEF) --out $(CI_DIR)/mrl_slice.early

ci-top-synth:
	$(MAKE) --no-print-directory top-synth
	test -s $(TOP_NETLIST)

ci-top-early:
	test -s $(TOP_NETLIST)
	$(SIGNOFF) run signoff/mrl.toml -j $(CI_JOBS) --early $(TOP_NETLIST) --out $(CI_DIR)/mrl.early
