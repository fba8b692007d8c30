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
