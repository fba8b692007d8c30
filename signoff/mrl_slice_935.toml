# ============================================================================
# mrl_slice_935.toml  Sign-off configuration of the slice, 935 MHz
# ============================================================================

include = "signoff/mrl_slice_935.limits.toml"
design  = "build/g935/designs/mrl_slice.json"

# ---- Boundary budgets ------------------------------------------------------

# Ports are registered on both sides of the slice edge, and each side of the
# boundary has 40% of the period.
[[timing.port]]
name       = "*"
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# ---- Build results ---------------------------------------------------------

[files]
synth = "build/g935/mrl_slice/synth/mrl_slice.v"
def   = "build/g935/mrl_slice/final/mrl_slice.def"
gds   = "build/g935/mrl_slice/final/mrl_slice.gds"

# ---- Modes -----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mrl_slice_func_935.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mrl_slice_shift_935.sdc"]

# ---- Macros ----------------------------------------------------------------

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

# ---- Power -----------------------------------------------------------------

[power]
workload = "test=workload,seed=1"

# ---- Slice port bench ------------------------------------------------------

# Drives the slice through its own ports, for the paths that the top bench
# reaches only rarely (bank fallback, reserve, retire queue full, scanner abort)
[[extra_bench]]
top      = "mrl_slice_xtb"
files    = ["tb/slice_tb/mrl_slice_xtb.sv"]
plusargs = ["+test=lists +seed=1", "+test=store +seed=2", "+test=aging +seed=3"]
