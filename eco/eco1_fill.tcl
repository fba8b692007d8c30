# ============================================================================
# eco1_fill.tcl  Fill of the repaired ECO 1 top
# ============================================================================

set layout $::env(ECO1_LAYOUT_DIR)
read_db $layout/$::env(ECO1_FILL_FROM).odb

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $layout/6_fill.odb
write_def $layout/6_fill.def
puts "eco1 fill: filled from $::env(ECO1_FILL_FROM)"
