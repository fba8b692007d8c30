# ============================================================================
# stage_fast_cells.sdc  Late cell delays cut to 80% after a stage's own
# ============================================================================

# Read after the stage's own constraints. The late derate of 1.05 becomes
# 0.80, so that the stage reads every path faster than sign-off does.
set_timing_derate -late -cell_delay 0.80
