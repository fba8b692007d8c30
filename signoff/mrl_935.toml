# ============================================================================
# mrl_935.toml  Sign-off configuration of the top level, 935 MHz
# ============================================================================

include        = ["signoff/mrl_935.limits.toml", "flow/mrl/bump_sources.toml"]
design         = "build/g935/design.json"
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
synth = "build/g935/mrl/synth/mrl.v"
def   = "build/g935/mrl/final/mrl.def"
gds   = "build/g935/mrl/final/mrl.gds"

# ---- Modes -----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mrl_func_935.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mrl_shift_935.sdc"]

# ---- Macros ----------------------------------------------------------------

# The top is built against copies of the slice's views and GDS, taken when
# its floorplan was made, so that a slice rebuilt meanwhile stays apart.
[[macro]]
name = "mrl_slice"
lef  = "build/g935/mrl/views/mrl_slice.lef"
gds  = "build/g935/mrl/views/mrl_slice.gds"
lib  = { slow = "build/g935/mrl/views/mrl_slice_slow.lib", typical = "build/g935/mrl/views/mrl_slice_typical.lib", fast = "build/g935/mrl/views/mrl_slice_fast.lib" }
report = "build/g935/signoff/mrl_slice/report.json"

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
