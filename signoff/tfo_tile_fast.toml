# =====================================================================
# tfo_tile_fast.toml
# Sign-off configuration of the tile, 1.2 GHz grade
# =====================================================================

include = "signoff/tfo_tile_fast.limits.toml"
design  = "designs/tfo_tile_fast.json"

# ---------------------------------------------------------------------
# Built views
# ---------------------------------------------------------------------
[files]
synth = "build/tfo_tile_fast/synth.v"
def   = "build/tfo_tile_fast/final/tfo_tile.def"
gds   = "build/tfo_tile_fast/final/tfo_tile.gds"

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tfo_tile_fast.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tfo_tile.shift.sdc"]

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["rt_peak_hyp[3]", "rt_res_hyp[3]"]
reason = "bit 3 of a hypothesis holds the top bit of the delay index d, which is 0 while LANES is 8 or less (TFO Estimator Interface Specification, section 5)"

# ---------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------
# Every tile port is registered at both ends, and the top's spine stage
# takes 60% of the period on each side (TFO Estimator Specification,
# section 5.3), 0.5 ns of the grade's 833.3 ps. The tile's own limits
# need not be locked.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.02, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4
against   = "mean"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.02, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4
against   = "mean"
