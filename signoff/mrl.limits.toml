# MRL top level with eight slices
kind = "block"
kit = "asap7"
cells = 34000                      # ceiling, twice the planned 17,000 of the top's own logic

[limits]
ir_drop_pct = 2.5                  # the top's share of the 3% block budget

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.1765                 # 850 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 2.353                  # 425 MHz, clk divided by two
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "rec_*"                     # parser record stream, north edge
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "req_*"                     # replication request channels, south edge
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rsp_*"                     # replication response channels, south edge
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "csr_*"                     # AXI4-Lite register port on reg_clk, west edge
modes = ["func"]
input_ns = [0.0, 1.200]
output_ns = [0.0, 1.200]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_walks_per_kcycle"  # completed walks per 1,000 cycles in the workload run
min = 1000

[[goal]]
figure = "bench_first_chunk_cycles"  # acceptance to first chunk without contention
max = 12

# Outline at RTL freeze: the 54% slice in two rows of four, channels of at
# most 12 um and the edge strips, twice as wide as tall (about 560 x 280 um,
# 157,000 um2). The bound leaves 2% for the strips.
[[goal]]
figure = "die_area_um2"
max = 160000
