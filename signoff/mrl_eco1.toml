# ============================================================================
# mrl_eco1.toml  Sign-off configuration of the top with ECO 1
# ============================================================================

include        = ["signoff/mrl.limits.toml", "flow/mrl/bump_sources.toml"]
design         = "build/eco1/design.json"
related_clocks = [["clk", "reg_clk"]]

# ---- Port budgets ----------------------------------------------------------

# Scan ports, east edge. In the functional mode they carry no data, and the
# wire to the far slices' scan pins meets 25% of the period but not 40%.
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 25]
output_pct = [0, 25]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name       = "scan_*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Clock and reset pins
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# ---- Build results ---------------------------------------------------------

[files]
synth = "build/eco1/synth/mrl.v"
def   = "build/eco1/final/mrl.def"
gds   = "build/eco1/final/mrl.gds"

# ---- Frozen release 1.3 top ------------------------------------------------

# The ECO starts from the routed top of release 1.3 as make rebuilds it. Its
# cells stay where they are and its clock tree keeps its cells, places and
# sinks, so only the cells of the patch are new.
[frozen]
start  = "build/mrl/final/mrl.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The flops that ECO 1 adds (COUNTER_CTRL, the clear request, its core-domain
# registers and each counter's last steps) are new sinks of the clock tree.
# The 73 cells after them are the old read and response logic of
# csr_rdata[0], csr_rdata[1], csr_rresp[1] and csr_bresp[1], which the edit
# replaces by the synthesized logic of the patched RTL and sweeps. The
# repair buffers among them carry the names of the frozen top's own build,
# so a rebuilt frozen top needs them listed again by
# scripts/frozen_except.py from the start and final layouts, with the five
# patterns above given as --pattern.
except = ["u_csr.clear_on_read*", "u_csr.counter_clear*", "u_counters.clear_seen*",
          "u_counters.clear_slot*", "u_counters.g_counter*", "_29273_", "_29284_",
          "_29287_", "_29289_", "_29290_", "_29291_", "_29294_", "_29295_", "_29297_",
          "_29298_", "_29299_", "_29300_", "_29305_", "_29306_", "_29307_", "_29308_",
          "_29309_", "_29310_", "_29311_", "_29312_", "_29313_", "_29314_", "_29315_",
          "_29316_", "_29317_", "_29318_", "_29319_", "_29326_", "_29330_", "_29334_",
          "_29338_", "_29339_", "_29343_", "_29347_", "_29349_", "_29353_", "_29354_",
          "_29358_", "_29364_", "_29365_", "_29367_", "_29368_", "hold13554",
          "hold16200", "rebuffer2231", "rebuffer2234", "rebuffer2236", "rebuffer2375",
          "rebuffer2376", "rebuffer7847", "rebuffer9529", "rebuffer11353",
          "rebuffer11354", "rebuffer11367", "rebuffer11368", "rebuffer12132",
          "rebuffer12342", "rebuffer12343", "rebuffer14734", "rebuffer14821",
          "rebuffer14861", "rebuffer14872", "rebuffer15237", "rebuffer15469",
          "rebuffer15479", "rebuffer15671", "rebuffer15696", "rebuffer15740",
          "rebuffer15800", "rebuffer15815", "rebuffer15816", "rebuffer15931",
          "rebuffer16073"]
reason = "the flops that ECO 1 adds join the clock tree, and the gates of the four replaced read and response cones are removed"

# ---- Targets of ECO 1 ------------------------------------------------------

[[goal]]
figure = "cells_moved"             # no start cell moves
max = 0

[[goal]]
figure = "cells_added"             # about three times the 300 gates of the change
max = 1000

[[goal]]
figure = "nets_rerouted"
max = 2000

[[goal]]
figure = "setup_slack_ns"          # release 1.3: +0.138 ns
min = 0.100

[[goal]]
figure = "hold_slack_ns"           # release 1.3: +0.0082 ns
min = 0.005

# ---- Modes -----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mrl_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mrl_shift.sdc"]

# ---- Macros ----------------------------------------------------------------

# The top is built against copies of the slice's views and GDS, taken when
# its floorplan was made, so that a slice rebuilt meanwhile stays apart.
[[macro]]
name = "mrl_slice"
lef  = "build/mrl/views/mrl_slice.lef"
gds  = "build/mrl/views/mrl_slice.gds"
lib  = { slow = "build/mrl/views/mrl_slice_slow.lib", typical = "build/mrl/views/mrl_slice_typical.lib", fast = "build/mrl/views/mrl_slice_fast.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["model/fakeram7_256x32.sv"]

# ---- Scan ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"

# ---- Unread inputs ---------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]"]
reason = "every register is a 32-bit word, so the byte address bits of the register port select nothing"

[[allow]]
what   = "unread_input"
names  = ["rec_tdata[33]", "rec_tdata[34]", "rec_tdata[35]", "rec_tdata[36]", "rec_tdata[37]", "rec_tdata[38]", "rec_tdata[39]"]
reason = "the record's source protocol field and its reserved bits are carried for the parser and ignored by the list logic"

# ---- Crossings -------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each taken by a two-stage synchronizer on its own clock"


# ---- Power -----------------------------------------------------------------

# Bump sources on the M9 straps, from one 150 um array of both nets
# (flow/mrl/bump_sources.toml, included above)
[power]
workload = "test=workload,seed=1"
