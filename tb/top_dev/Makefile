# ============================================================================
# Makefile  Lint and simulation of the top with stub slices
# ============================================================================

# Run from the repository root: make -f tb/top_dev/Makefile [lint|sim]

BUILD    := build/rtl_top
THREADS  := 2
FILES    := tb/top_dev/files.f
RTL      := $(filter rtl/%,$(shell cat $(FILES)))
SEED     ?= 1

.PHONY: all lint sim clean

all: lint sim

# The stub, the clock gate model and the bench are not part of the design,
# so only the RTL is held to the full warning set.
lint: $(BUILD)/lint.vlt
	verilator --lint-only -Wall --timing $(BUILD)/lint.vlt \
	  tb/top_dev/top_dev_pkg.sv tb/top_dev/icg_model.sv tb/top_dev/mrl_slice_stub.sv \
	  $(RTL) --top-module mrl

$(BUILD)/lint.vlt:
	mkdir -p $(BUILD)
	printf '`verilator_config\nlint_off -file "tb/top_dev/*"\n' > $@

$(BUILD)/obj/tb_top: $(shell cat $(FILES))
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_top -Mdir $(BUILD)/obj -f $(FILES) -o tb_top

sim: $(BUILD)/obj/tb_top
	$(BUILD)/obj/tb_top +verilator+seed+$(SEED) | tee $(BUILD)/sim.log
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/sim.log

clean:
	rm -rf $(BUILD)
