# =====================================================================
# tfo_tile_fast_spread.toml
# Sign-off of the strapped grade tile, clock cells spread
# =====================================================================

include = "signoff/tfo_tile_fast.limits.toml"
design  = "designs/tfo_tile_fast.json"

# ---------------------------------------------------------------------
# Built views
# ---------------------------------------------------------------------
# The spreading moves clock-tree cells and changes no logic, so
# synthesis is the frozen tile's.
[files]
synth = "build/tfo_tile_fast/synth.v"
def   = "build/tfo_tile_fast/spread/tfo_tile.def"
gds   = "build/tfo_tile_fast/spread/tfo_tile.gds"

# ---------------------------------------------------------------------
# Frozen tile
# ---------------------------------------------------------------------
# The base layers are not kept, because the moved cells and the fill
# around them change the cells and the fill under the routes. The
# placement check leaves fill out, so only the moved cells are listed.
[frozen]
start  = "build/tfo_tile_fast/straps/tfo_tile.def"
keep   = ["logic", "pins", "pin_order", "outline", "placement"]
except = ["clkbuf_leaf_1__03739_",
          "clkbuf_leaf_2__03739_",
          "clkbuf_leaf_2__03748_",
          "clkbuf_leaf_4_clk",
          "clkbuf_0__03748_",
          "clkbuf_3_0__f__03734_",
          "clkbuf_leaf_0__03739_",
          "clkbuf_4_0_0_clk",
          "clkbuf_leaf_1__03741_",
          "clkbuf_leaf_3__03748_",
          "clkbuf_leaf_10__03734_",
          "clkbuf_leaf_0__03748_",
          "clkbuf_leaf_3__03741_",
          "clkbuf_leaf_0__03746_",
          "clkbuf_leaf_26__03734_",
          "clkbuf_3_5__f__03734_",
          "clkbuf_leaf_20__03734_",
          "clkbuf_leaf_0__03734_",
          "clkbuf_leaf_8__03734_",
          "clkbuf_leaf_34__03734_",
          "clkbuf_0__03741_",
          "clkbuf_leaf_0__03740_",
          "clkbuf_leaf_21__03734_",
          "clkbuf_leaf_6__03734_",
          "clkbuf_2_0__f__03737_",
          "clkbuf_leaf_5__03744_",
          "clkbuf_2_1__f__03748_",
          "clkbuf_3_4__f__03734_",
          "clkbuf_leaf_3__03736_",
          "clkbuf_0__03744_",
          "clkbuf_leaf_36__03734_",
          "clkbuf_leaf_0__03742_",
          "clkbuf_leaf_1__03742_",
          "g_frequency[1].g_lane[1].u_lane.u_clock_gate.u_icg",
          "clkbuf_2_1__f__03737_",
          "clkbuf_leaf_2__03737_",
          "clkbuf_leaf_2__03747_",
          "clkbuf_2_0_0__03734_",
          "clkbuf_leaf_42__03734_",
          "g_frequency[1].g_lane[0].u_lane.u_clock_gate.u_icg",
          "clkbuf_leaf_32__03734_",
          "clkbuf_leaf_37__03734_",
          "clkbuf_leaf_1__03747_",
          "clkbuf_leaf_5__03737_",
          "clkbuf_leaf_4__03741_",
          "clkbuf_leaf_27__03734_",
          "clkbuf_leaf_4__03748_",
          "clkbuf_leaf_18__03734_",
          "clkbuf_leaf_2__03742_",
          "clkbuf_leaf_3__03739_",
          "clkbuf_leaf_5_clk",
          "clkbuf_0_clk",
          "clkbuf_2_1__f__03735_",
          "clkbuf_leaf_2__03734_",
          "clkbuf_leaf_7__03734_",
          "clkbuf_0__03736_",
          "clkbuf_leaf_11_clk",
          "clkbuf_4_1_0_clk",
          "clkbuf_leaf_11__03734_"]
reason = "the spreading ECO moves the listed clock buffers and clock gates of the tile's tree by up to 3.2 um and 4 rows, off the rows and rail segments that they crowd, removes the fill under their new places and fills the sites that they leave, and reroutes the nets of the moved cells; no cell is added, resized or removed apart from fill, and the tree keeps its structure and sinks"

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
# The spreading aims at the clock cells' drop over both levels, which
# sign-off does not solve: with the spread tile the worst cell over both
# levels read 0.590% VDD and 0.574% VSS, below the frozen grade's
# thresholds, where the strapped tile left 3 and 38 hot cells at clock
# buffers in the tile's top rows (combined-ir-eco-top-fast). The tile's
# own drop read 0.224% in a trial run (--only frozen,power,ir), so the
# goal fails on the strapped tile's 0.257% and the frozen grade tile's
# 0.368%.
[[goal]]
figure = "ir_drop_pct"
max    = 0.235
