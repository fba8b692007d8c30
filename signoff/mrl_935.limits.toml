# MRL top level with eight slices, 935 MHz speed grade of the same function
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
period_ns = 1.0695                 # 935 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 2.139                  # 467.5 MHz, clk divided by two
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# Port budgets in time, as at 850 MHz, since the parser and the replication
# engine keep their own output and input delays.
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

# The outline of the 850 MHz grade (559.44 x 279.72 um, 156,487 um2), so that
# the grade is a drop-in copy.
[[goal]]
figure = "die_area_um2"
max = 160000
