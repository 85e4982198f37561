# =====================================================================
# tfo_top.toml
# Sign-off configuration of the top level
# =====================================================================

include = ["signoff/tfo_top.limits.toml", "signoff/tfo_top.bumps.toml"]
design  = "designs/tfo_top.json"
patience = 4

# ---------------------------------------------------------------------
# Built views
# ---------------------------------------------------------------------
[files]
synth = "build/tfo_top/synth.v"
def   = "build/tfo_top/final/tfo_top.def"
gds   = "build/tfo_top/final/tfo_top.gds"

# ---------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------
[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/sram/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "tfo_tile"
lef  = "build/tfo_tile/views/tfo_tile.lef"
gds  = "build/tfo_tile/final/tfo_tile.gds"
lib  = { slow = "build/tfo_tile/views/tfo_tile_ss.lib", typical = "build/tfo_tile/views/tfo_tile_tt.lib", fast = "build/tfo_tile/views/tfo_tile_ff.lib" }

# ---------------------------------------------------------------------
# Scan and BIST port budgets
# ---------------------------------------------------------------------
# The AXI ports take their budgets from the locked limits above; every
# other port is held to 40% of its clock's period.
[[timing.port]]
name       = "*"
modes      = ["func", "mbist", "shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tfo_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tfo_top.shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/tfo_top.mbist.sdc"]

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
