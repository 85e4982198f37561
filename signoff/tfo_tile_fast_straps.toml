# =====================================================================
# tfo_tile_fast_straps.toml
# Sign-off of the grade tile with its IR straps
# =====================================================================

include = "signoff/tfo_tile_fast.limits.toml"
design  = "designs/tfo_tile_fast.json"

# ---------------------------------------------------------------------
# Built views
# ---------------------------------------------------------------------
# The strap ECO changes only supply metal and the routes of the signal
# nets in its way, so synthesis is the frozen tile's.
[files]
synth = "build/tfo_tile_fast/synth.v"
def   = "build/tfo_tile_fast/straps/tfo_tile.def"
gds   = "build/tfo_tile_fast/straps/tfo_tile.gds"

# ---------------------------------------------------------------------
# Frozen tile
# ---------------------------------------------------------------------
[frozen]
start  = "build/tfo_tile_fast/final/tfo_tile.def"
keep   = ["logic", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "the IR ECO adds M5 and M6 straps with their vias over the hot spots of the tile, both its own and those over both levels, makes the new M6 straps supply pins, and reroutes the signal nets in their way; it moves, resizes, adds or removes no cell"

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
# The same budgets as the frozen grade tile, 0.5 ns of the grade's
# 833.3 ps, since the top is built against its views (TFO Estimator
# Specification, section 12).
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

# ---------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------
# The straps join two placements: over the grade's hot spots over both
# levels at the frozen grade's thresholds, which sign-off does not
# solve, and over the tile's own worst cells. Over both levels they read
# 0.637% VDD and 0.638% VSS against 0.779% and 0.750% frozen
# (combined-ir-eco-top-fast), and the tile's own drop read 0.257% in a
# trial run (--only frozen,power,ir), so the goal fails on the frozen
# grade tile's 0.368%.
[[goal]]
figure = "ir_drop_pct"
max    = 0.27
