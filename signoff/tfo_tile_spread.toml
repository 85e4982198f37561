# =====================================================================
# tfo_tile_spread.toml
# Sign-off of the strapped tile with clock cells spread
# =====================================================================

include = "signoff/tfo_tile.limits.toml"
design  = "designs/tfo_tile.json"

# ---------------------------------------------------------------------
# Built views
# ---------------------------------------------------------------------
# The spreading moves clock-tree cells and changes no logic, so
# synthesis is the frozen tile's.
[files]
synth = "build/tfo_tile/synth.v"
def   = "build/tfo_tile/spread/tfo_tile.def"
gds   = "build/tfo_tile/spread/tfo_tile.gds"

# ---------------------------------------------------------------------
# Frozen tile
# ---------------------------------------------------------------------
# The base layers are not kept, because the moved cells and the fill
# around them change the cells and the fill under the routes. The
# placement check leaves fill out, so only the moved cells are listed.
[frozen]
start  = "build/tfo_tile/straps/tfo_tile.def"
keep   = ["logic", "pins", "pin_order", "outline", "placement"]
except = ["clkbuf_leaf_2__03636_",
          "clkbuf_leaf_35__03623_",
          "clkbuf_leaf_2__03628_",
          "clkbuf_leaf_19__03623_",
          "clkbuf_leaf_3__03637_",
          "clkbuf_leaf_18__03623_",
          "clkbuf_leaf_9_clk",
          "clkbuf_leaf_1__03632_",
          "clkbuf_leaf_4__03635_",
          "clkbuf_leaf_1__03623_",
          "clkbuf_leaf_7__03633_",
          "clkbuf_leaf_2__03624_",
          "clkbuf_0__03624_",
          "clkbuf_leaf_2_clk",
          "clkbuf_leaf_5_clk",
          "clkbuf_leaf_1__03637_",
          "clkbuf_leaf_23__03623_",
          "clkbuf_leaf_3__03636_",
          "clkbuf_leaf_6__03633_",
          "clkbuf_leaf_0__03633_",
          "clkbuf_leaf_3__03625_",
          "clkbuf_leaf_33__03623_",
          "clkbuf_leaf_16__03623_",
          "clkbuf_leaf_0__03634_",
          "clkbuf_leaf_27_clk",
          "clkbuf_leaf_2__03623_",
          "u_clock_gate.u_icg",
          "clkbuf_leaf_3__03624_",
          "clkbuf_leaf_17__03623_",
          "clkbuf_0__03625_",
          "clkbuf_leaf_13__03623_",
          "clkbuf_leaf_0__03625_",
          "clkbuf_leaf_0__03624_",
          "clkbuf_leaf_20__03623_",
          "clkbuf_leaf_0_clk",
          "clkbuf_leaf_0__03627_",
          "clkbuf_leaf_2__03634_",
          "clkbuf_leaf_18_clk",
          "clkbuf_leaf_10_clk",
          "clkbuf_leaf_34__03623_",
          "clkbuf_leaf_0__03637_",
          "clkbuf_4_1_0_clk",
          "clkbuf_leaf_0__03623_",
          "clkbuf_leaf_29__03623_",
          "clkbuf_leaf_55__03623_",
          "clkbuf_leaf_1__03629_",
          "clkbuf_leaf_7__03623_",
          "clkbuf_leaf_32__03623_",
          "clkbuf_leaf_2__03626_",
          "clkbuf_leaf_1__03626_",
          "clkbuf_2_2__f_clk",
          "clkbuf_leaf_1__03628_",
          "clkbuf_3_1__f__03623_",
          "clkbuf_leaf_3__03627_",
          "clkbuf_leaf_5__03635_",
          "clkbuf_leaf_49__03623_",
          "clkbuf_leaf_15__03623_",
          "clkbuf_4_0_0_clk",
          "g_frequency[0].g_lane[3].u_lane.u_clock_gate.u_icg",
          "clkbuf_leaf_12__03623_",
          "clkbuf_leaf_4__03634_",
          "clkbuf_leaf_25__03623_",
          "clkbuf_leaf_26__03623_",
          "clkbuf_leaf_9__03623_",
          "clkbuf_leaf_27__03623_",
          "clkbuf_leaf_2__03633_",
          "clkbuf_leaf_0__03635_"]
reason = "the spreading ECO moves the listed clock buffers and clock gates of the tile's tree by up to 3 um and 4 rows, off the rows and rail segments that they crowd, removes the fill under their new places and fills the sites that they leave, and reroutes the nets of the moved cells; no cell is added, resized or removed apart from fill, and the tree keeps its structure and sinks"

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tfo_tile.func.sdc"]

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
# The same budgets as the frozen tile, since the top is built against
# its views (TFO Estimator Specification, section 5.3).
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.02, 0.566]
output_ns = [0.0, 0.566]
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
# sign-off does not solve (make combined-ir-eco-top): its worst clock
# cell fell from 0.556% to 0.548% VDD and from 0.556% to 0.545% VSS in
# the analysis before the run. The tile's own worst VDD cell, the root
# buffer clkbuf_0__03627_, found no better place and stays, so the goal
# holds the tile's own drop at the strapped tile's 0.239% (trial run of
# tfo_tile_straps), rounded up.
[[goal]]
figure = "ir_drop_pct"
max    = 0.24
