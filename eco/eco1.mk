# ============================================================================
# eco1.mk  Patched sources, synthesis and design file of ECO 1
# ============================================================================

# ECO 1 (counters cleared on read, revision ID) is applied to copies of the
# frozen sources in the build folder, so that rtl/, model/ and tb/ keep
# rebuilding release 1.3.

ECO1_DIR        = $(BUILD_DIR)/eco1
ECO1_SRC        = $(ECO1_DIR)/src
ECO1_PATCHES    = $(wildcard eco/eco1_*.patch)
ECO1_RTL_FILES  = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_SYNTH      = $(ECO1_DIR)/synth
ECO1_NETLIST    = $(ECO1_SYNTH)/mrl.v
ECO1_DESIGN     = $(ECO1_DIR)/design.json

# ---- Patched copy ----------------------------------------------------------

$(ECO1_SRC)/stamp: $(ECO1_PATCHES) $(RTL_FILES) $(wildcard model/*.sv) $(shell find tb -type f) design.json
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl model tb $(ECO1_SRC)/
	for patch in $(sort $(ECO1_PATCHES)); do \
	  patch --quiet --no-backup-if-mismatch -p1 -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	touch $@

$(ECO1_RTL_FILES): $(ECO1_SRC)/stamp

# The design file names the patched copies, so that sign-off of the ECO runs
# the patched testbench on the patched RTL.
ECO1_RUNS       = eco/eco1_runs.json

$(ECO1_DESIGN): design.json $(ECO1_SRC)/stamp eco/design.py $(wildcard $(ECO1_RUNS))
	python3 eco/design.py design.json $(ECO1_SRC) $@ $(wildcard $(ECO1_RUNS))

.PHONY: eco1-source eco1-synth
eco1-source: $(ECO1_DESIGN)

# ---- Synthesis -------------------------------------------------------------

$(ECO1_NETLIST): $(ECO1_SRC)/stamp $(TOP_SDC) tools/synth.tcl $(KIT_DIR)/kit.mk
	$(call run_synthesis,mrl,$(ECO1_SYNTH),$(ECO1_RTL_FILES),$(TOP_SDC),mrl_slice)

eco1-synth: TOOL_THREADS = $(TOP_THREADS)
eco1-synth: $(ECO1_NETLIST)
