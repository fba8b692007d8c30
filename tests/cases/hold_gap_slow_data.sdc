# ============================================================================
# hold_gap_slow_data.sdc  Bad input: early paths read 30% slow
# ============================================================================

# Read after the functional constraints, so that every launch clock and data
# path arrives late and the flow's hold reads far above sign-off's.
set_timing_derate -early -cell_delay 1.30
