# ============================================================================
# Makefile  Lint and simulation of the top with stub slices
# ============================================================================

# Run from the repository root: make -f tb/top_dev/Makefile [lint|sim|sim-slice]

BUILD    := build/rtl_top
THREADS  := 2
FILES    := tb/top_dev/files.f
RTL      := $(filter rtl/%,$(shell cat $(FILES)))
SEED     ?= 1

# Registers without a reset start from random values, seeded by SEED.

# The same bench on the real slices, walking the empty lists left by the
# initializer, without the tests that need the stub. It starts from zeroed
# registers, because the slice checks its own invariants before reset too.
SLICE_FILES := rtl/mrl_pkg.sv $(filter-out rtl/mrl_pkg.sv,$(wildcard rtl/*.sv)) \
               $(wildcard model/fakeram*.sv) tb/top_dev/top_dev_pkg.sv tb/top_dev/icg_model.sv \
               tb/top_dev/merge_checker.sv tb/top_dev/tb_top.sv

.PHONY: all lint sim sim-slice clean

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
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique --top-module tb_top -Mdir $(BUILD)/obj -f $(FILES) -o tb_top

sim: $(BUILD)/obj/tb_top
	$(BUILD)/obj/tb_top +verilator+seed+$(SEED) +verilator+rand+reset+2 | tee $(BUILD)/sim.log
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/sim.log

$(BUILD)/slice/tb_top: $(SLICE_FILES)
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique +define+REAL_SLICE --top-module tb_top -Mdir $(BUILD)/slice -o tb_top $(SLICE_FILES)

sim-slice: $(BUILD)/slice/tb_top
	$(BUILD)/slice/tb_top +verilator+seed+$(SEED) | tee $(BUILD)/sim_slice.log
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/sim_slice.log

clean:
	rm -rf $(BUILD)
