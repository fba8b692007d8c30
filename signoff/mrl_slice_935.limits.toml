# MRL slice, 935 MHz speed grade of the same function and outline
kind = "block"
kit = "asap7"
cells = 48000                      # ceiling, twice the planned 24,000

[limits]
ir_drop_pct = 0.5                  # the slice's share of the 3% block budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Macro power of the 850 MHz grade scaled by 935/850, since the SRAMs are
# accessed at the clock rate.
[power]
macro_mw.fakeram_256x64 = 4.4
macro_mw.fakeram7_256x32 = 2.75

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0695                 # 935 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# The outline of the 850 MHz grade (122.148 x 118.8 um, 14,511 um2), so that
# the grade is a drop-in copy.
[[goal]]
figure = "die_area_um2"
max = 14600
