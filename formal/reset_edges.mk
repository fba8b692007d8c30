# ============================================================================
# reset_edges.mk  Formal proof of the register port's reset edges
# ============================================================================

# Included after checks.mk and eco/eco1.mk. The proof reads the release 1.4
# sources, the patched copy of ECO 1.

RESET_EDGES_DIR      = $(CHECK_DIR)/reset_edges
RESET_EDGES_THREADS ?= 4
RESET_EDGES_TIMEOUT ?= 300
RESET_EDGES_MODELS   = model/fakeram_256x64.sv model/fakeram7_256x32.sv
RESET_EDGES_INPUTS   = --harness formal/reset_edges.sv --clocks formal/reset_edges_clocks.v \
                       --sby formal/reset_edges.sby --threads $(RESET_EDGES_THREADS) \
                       --timeout $(RESET_EDGES_TIMEOUT)

# The SRAM models are read only so that the slice's source elaborates, since
# the slice itself is cut. $(1) is the folder that holds rtl/ and model/.
reset_edges_sources = $(addprefix $(1)/,$(RTL_FILES) $(RESET_EDGES_MODELS))

# ----------------------------------------------------------------------------
# Proof and reached cases
# ----------------------------------------------------------------------------

.PHONY: check-reset-edges
check-reset-edges: $(ECO1_SRC)/stamp
	@mkdir -p $(CHECK_DIR)
	@python3 -B scripts/reset_edges.py --sources $(call reset_edges_sources,$(ECO1_SRC)) \
	  $(RESET_EDGES_INPUTS) --tasks prove cover --work $(RESET_EDGES_DIR)/proof \
	  --report $(CHECK_DIR)/reset_edges.rpt
