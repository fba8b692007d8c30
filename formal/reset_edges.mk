# ============================================================================
# reset_edges.mk  Formal proof of the register port's reset edges
# ============================================================================

# Included after checks.mk and eco/eco1.mk. The proof reads the release 1.4
# sources, the patched copy of ECO 1, and each bad input is a patch on a
# copy of them.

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

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Assertions that each patch in tests/cases must make fail. The target
# fails only when all of them failed, because check-cases expects a failure,
# and a patch that does not apply or a run that cannot start passes it.
RESET_EDGES_CASES = reset_edges_port_late reset_edges_port_long reset_edges_domain_late \
                    reset_edges_domain_early reset_edges_read_only_okay reset_edges_send_in_core_reset \
                    reset_edges_core_values_kept reset_edges_status_late reset_edges_clear_kept \
                    reset_edges_clear_late reset_edges_held_lost reset_edges_period_at_tick \
                    reset_edges_ack_missing reset_edges_request_kept

RESET_EDGES_EXPECT_reset_edges_port_late          = port_cleared
RESET_EDGES_EXPECT_reset_edges_port_long          = port_handshake
RESET_EDGES_EXPECT_reset_edges_domain_late        = domain_cleared
RESET_EDGES_EXPECT_reset_edges_domain_early       = tick_period_write inject_send
RESET_EDGES_EXPECT_reset_edges_read_only_okay     = read_only_refused read_only_no_effect
RESET_EDGES_EXPECT_reset_edges_send_in_core_reset = inject_refused inject_not_sent
RESET_EDGES_EXPECT_reset_edges_core_values_kept   = core_value_read
RESET_EDGES_EXPECT_reset_edges_status_late        = core_reset_edges status_read
RESET_EDGES_EXPECT_reset_edges_clear_kept         = clear_request
RESET_EDGES_EXPECT_reset_edges_clear_late         = clear_source clear_taken clear_taken_late
RESET_EDGES_EXPECT_reset_edges_held_lost          = model_address_match model_data_match
RESET_EDGES_EXPECT_reset_edges_period_at_tick     = tick_period_used
RESET_EDGES_EXPECT_reset_edges_ack_missing        = inject_once record_taken_match
RESET_EDGES_EXPECT_reset_edges_request_kept       = request_copy_match

RESET_EDGES_CASE_DIR = $(RESET_EDGES_DIR)/cases/$(RESET_EDGES_CASE)

.PHONY: reset-edges-case
reset-edges-case: $(ECO1_SRC)/stamp
	@if [ -z "$(RESET_EDGES_EXPECT_$(RESET_EDGES_CASE))" ]; then \
	   echo "reset edges: not caught, no case $(RESET_EDGES_CASE)"; \
	 elif ! { rm -rf $(RESET_EDGES_CASE_DIR) && mkdir -p $(RESET_EDGES_CASE_DIR)/src \
	          && cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/model $(RESET_EDGES_CASE_DIR)/src/ \
	          && patch --quiet --no-backup-if-mismatch -p1 -d $(RESET_EDGES_CASE_DIR)/src \
	               < tests/cases/$(RESET_EDGES_CASE).patch; }; then \
	   echo "reset edges: not caught, tests/cases/$(RESET_EDGES_CASE).patch does not apply"; \
	 else \
	   python3 -B scripts/reset_edges.py --sources $(call reset_edges_sources,$(RESET_EDGES_CASE_DIR)/src) \
	     $(RESET_EDGES_INPUTS) --tasks cases --work $(RESET_EDGES_CASE_DIR)/run \
	     --expect $(RESET_EDGES_EXPECT_$(RESET_EDGES_CASE)); \
	 fi
