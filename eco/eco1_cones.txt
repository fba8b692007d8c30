# ============================================================================
# eco1_cones.txt  Registers whose fan-in cones ECO 1 copies
# ============================================================================

# One register name a line, as the RTL names it (no cell suffix). A * stands
# for any text. Each name must match a register of the patched synthesis.

# Counter control register and the clear request, reg_clk
new      u_csr.clear_on_read
new      u_csr.counter_clear
new      u_csr.counter_clear_index[*]

# Clear request taken into the core clock, and the counter it selects
new      u_counters.clear_seen
new      u_counters.clear_seen_last
new      u_counters.clear_slot[*]

# Steps added since the read, one set a counter
new      u_counters.g_counter[*].step_last*
new      u_counters.g_counter[*].recent[*]

# Read data bits 0 and 1 carry the new ID and the COUNTER_CTRL read-back
changed  u_csr.csr_rdata[0]
changed  u_csr.csr_rdata[1]

# Word 6 now answers OKAY to reads and writes
changed  u_csr.csr_rresp[1]
changed  u_csr.csr_bresp[1]
