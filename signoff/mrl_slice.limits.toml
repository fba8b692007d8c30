# MRL slice, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 48000                      # ceiling, twice the planned 24,000

[limits]
ir_drop_pct = 0.5                  # the slice's share of the 3% block budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_256x32 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.1765                 # 850 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# Outline at RTL freeze. Cells, taps and macros of the routed slice take
# 7,285.5 um2, so 54% utilization gives a 117.828 x 114.48 um core inside a
# 122.148 x 118.8 um die (14,511 um2). The bound leaves 0.6% for the grids.
[[goal]]
figure = "die_area_um2"
max = 14600
