# ============================================================================
# ci.mk  Checks run on every landing
# ============================================================================

SIGNOFF          ?= signoff
BUILD_DIR        ?= build
CI_DIR            = $(BUILD_DIR)/ci
CI_LOG_DIR        = $(CI_DIR)/logs
CI_RESULTS        = $(CI_DIR)/results.txt
SLICE_PLACED_DEF ?= $(BUILD_DIR)/mrl_slice/place/mrl_slice.def
TOP_NETLIST      ?= $(BUILD_DIR)/mrl/synth/mrl.v

# The 935 MHz grade is built into a folder of its own
GRADE_DESIGN_FILE = build/g935/design.json
GRADE_PLACED_DEF  = build/g935/mrl_slice/place/mrl_slice.def
GRADE_NETLIST     = build/g935/mrl/synth/mrl.v

# ---- Schedule --------------------------------------------------------------

# Two lanes run side by side on the machine's 15 cores. The top's bench,
# the longest step, holds 7 threads for itself. Every other step runs in
# turn on the other 8, which is also the thread count that the slice's flow
# pins, so no step ever runs more threads than its lane holds.
CI_BENCH_JOBS    ?= 7
CI_JOBS          ?= 8

CI_BENCH_LANE = top-bench
CI_FLOW_LANE  = slice-place slice-equiv slice-floorplan-check top-synth slice-design-935 \
                top-design-935 slice-place-935 slice-equiv-935 slice-floorplan-check-935 \
                top-synth-935 eco1-design reset-edges slice-early top-early slice-early-935 top-early-935 \
                slice-bench
CI_STEPS      = $(CI_BENCH_LANE) $(CI_FLOW_LANE)
CI_RUNS       = $(addprefix ci-run-,$(CI_STEPS))

# Each step waits for the one before it in its lane. Where a step reads what
# another built, that one is earlier in the same lane.
ci-run-slice-equiv:               ci-run-slice-place
ci-run-slice-floorplan-check:     ci-run-slice-equiv
ci-run-top-synth:                 ci-run-slice-floorplan-check
ci-run-slice-design-935:          ci-run-top-synth
ci-run-top-design-935:            ci-run-slice-design-935
ci-run-slice-place-935:           ci-run-top-design-935
ci-run-slice-equiv-935:           ci-run-slice-place-935
ci-run-slice-floorplan-check-935: ci-run-slice-equiv-935
ci-run-top-synth-935:             ci-run-slice-floorplan-check-935
ci-run-eco1-design:               ci-run-top-synth-935
ci-run-reset-edges:               ci-run-eco1-design
ci-run-slice-early:               ci-run-reset-edges
ci-run-top-early:                 ci-run-slice-early
ci-run-slice-early-935:           ci-run-top-early
ci-run-top-early-935:             ci-run-slice-early-935
ci-run-slice-bench:               ci-run-top-early-935

# A step's make runs without the lanes' job server, so that the flow's own
# make calls inside it never run stages side by side.
CI_STEP_FLAGS = $(filter-out -j% -O% --jobserver-auth=% --sync-mutex=%,$(MAKEFLAGS))
CI_TAIL       = 60

.PHONY: ci $(CI_RUNS) $(addprefix ci-,$(CI_STEPS))

# Every step runs even after another one failed, and a step whose input was
# not built fails. A step with no result line is counted as failed.
ci:
	@mkdir -p $(CI_LOG_DIR)
	@rm -f $(CI_RESULTS) $(CI_LOG_DIR)/*.log
	@echo "lanes: $(CI_BENCH_LANE) on $(CI_BENCH_JOBS) threads; $(CI_FLOW_LANE) on $(CI_JOBS) threads"
	@start=$$(date +%s); \
	 $(MAKE) --no-print-directory -j 2 --output-sync=target $(CI_RUNS) || echo "the lanes stopped early"; \
	 for step in $(CI_STEPS); do \
	   grep -q "^[A-Z]* $$step " $(CI_RESULTS) 2>/dev/null || echo "FAIL $$step no result" >> $(CI_RESULTS); \
	 done; \
	 echo "---- results"; \
	 for step in $(CI_STEPS); do grep "^[A-Z]* $$step " $(CI_RESULTS); done; \
	 passed=$$(grep -c '^PASS' $(CI_RESULTS)); \
	 failed=$$(grep -c '^FAIL' $(CI_RESULTS)); \
	 echo "$$passed passed, $$failed failed, $$(( $$(date +%s) - start )) s in all"; \
	 test $$failed -eq 0

# The log is printed whole once the step has ended, or its tail if it failed
$(CI_RUNS): ci-run-%:
	@start=$$(date +%s); \
	 if MAKEFLAGS='$(CI_STEP_FLAGS)' $(MAKE) --no-print-directory ci-$* > $(CI_LOG_DIR)/$*.log 2>&1; \
	 then verdict=PASS; else verdict=FAIL; fi; \
	 seconds=$$(( $$(date +%s) - start )); \
	 echo "---- $*"; \
	 if [ $$verdict = PASS ]; then \
	   cat $(CI_LOG_DIR)/$*.log; \
	 else \
	   echo "(last $(CI_TAIL) lines of $(CI_LOG_DIR)/$*.log)"; \
	   tail -n $(CI_TAIL) $(CI_LOG_DIR)/$*.log; \
	 fi; \
	 echo "$$verdict $* $$seconds s" | tee -a $(CI_RESULTS)

# ---- Sources and testbench -------------------------------------------------

ci-slice-bench:
	$(SIGNOFF) run signoff/mrl_slice.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/mrl_slice.bench

ci-top-bench:
	$(SIGNOFF) run signoff/mrl.toml -j $(CI_BENCH_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/mrl.bench

# The top with ECO 1: the patches applied to a copy, the lock and the design
# file of the ECO's configuration, then the early check on the synthesized
# patched RTL. The ECO's bench, coverage and mutants run in make signoff.
ci-eco1-design:
	$(MAKE) --no-print-directory eco1-source eco1-synth
	$(SIGNOFF) run signoff/mrl_eco1.toml -j $(CI_JOBS) --only lock,design --out $(CI_DIR)/mrl_eco1.design
	$(SIGNOFF) run signoff/mrl_eco1.toml -j $(CI_JOBS) --early $(ECO1_NETLIST) --out $(CI_DIR)/mrl_eco1.early

# The formal proof of the register port's reset edges on the patched RTL
# that eco1-design wrote. Its bad inputs run in check-cases (make signoff).
ci-reset-edges:
	$(MAKE) --no-print-directory check-reset-edges

# ---- Slice through global placement ----------------------------------------

ci-slice-place:
	$(MAKE) --no-print-directory slice-place
	test -s $(SLICE_PLACED_DEF)

ci-slice-equiv:
	test -s $(SLICE_PLACED_DEF)
	$(MAKE) --no-print-directory slice-equiv

ci-slice-floorplan-check:
	test -s $(SLICE_PLACED_DEF)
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

# ---- Speed grade -----------------------------------------------------------

# Release 1.4's sources with the grade's design files, constraints and
# configurations: lock and design of both levels, the slice through global
# placement with its equivalence and floorplan checks, the top's synthesis
# and the early check of each level
ci-slice-design-935:
	$(MAKE) --no-print-directory GRADE=935 grade-design
	$(SIGNOFF) run signoff/mrl_slice_935.toml -j $(CI_JOBS) --only lock,design \
	  --out $(CI_DIR)/mrl_slice_935.design

ci-top-design-935:
	test -s $(GRADE_DESIGN_FILE)
	$(SIGNOFF) run signoff/mrl_935.toml -j $(CI_JOBS) --only lock,design --out $(CI_DIR)/mrl_935.design

ci-slice-place-935:
	$(MAKE) --no-print-directory GRADE=935 slice-synth slice-place
	test -s $(GRADE_PLACED_DEF)

ci-slice-equiv-935:
	test -s $(GRADE_PLACED_DEF)
	$(MAKE) --no-print-directory GRADE=935 slice-equiv

ci-slice-floorplan-check-935:
	test -s $(GRADE_PLACED_DEF)
	$(MAKE) --no-print-directory GRADE=935 slice-floorplan-check

ci-top-synth-935:
	$(MAKE) --no-print-directory GRADE=935 top-synth
	test -s $(GRADE_NETLIST)

ci-slice-early-935:
	test -s $(GRADE_PLACED_DEF)
	$(SIGNOFF) run signoff/mrl_slice_935.toml -j $(CI_JOBS) --early $(GRADE_PLACED_DEF) \
	  --out $(CI_DIR)/mrl_slice_935.early

ci-top-early-935:
	test -s $(GRADE_NETLIST)
	$(SIGNOFF) run signoff/mrl_935.toml -j $(CI_JOBS) --early $(GRADE_NETLIST) \
	  --out $(CI_DIR)/mrl_935.early
