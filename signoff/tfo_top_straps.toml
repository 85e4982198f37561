# =====================================================================
# tfo_top_straps.toml
# Sign-off of the top with its supply straps
# =====================================================================

include = ["signoff/tfo_top.limits.toml", "signoff/tfo_top.bumps.toml"]
design  = "designs/tfo_top.json"
patience = 4

# ---------------------------------------------------------------------
# Built views
# ---------------------------------------------------------------------
# The strap ECO changes only supply metal and the routes of the signal
# nets in its way, so synthesis is the frozen top's.
[files]
synth = "build/tfo_top/synth.v"
def   = "build/tfo_top/straps/tfo_top.def"
gds   = "build/tfo_top/straps/tfo_top.gds"

# ---------------------------------------------------------------------
# Frozen top
# ---------------------------------------------------------------------
[frozen]
start  = "build/tfo_top/final/tfo_top.def"
keep   = ["logic", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "the IR ECO adds M7 straps over the tiles where the drop above them peaks, with V6 arrays onto the tiles' M6 supply pins and V7 arrays up to M8, and V6 arrays at every crossing of an M7 strap with a tile supply pin that had none; it moves, resizes, adds or removes no cell"

# ---------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------
[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/sram/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

# The tile with its own straps and spread clock buffers
[[macro]]
name = "tfo_tile"
lef  = "build/tfo_tile/spread/views/tfo_tile.lef"
gds  = "build/tfo_tile/spread/tfo_tile.gds"
lib  = { slow = "build/tfo_tile/spread/views/tfo_tile_ss.lib", typical = "build/tfo_tile/spread/views/tfo_tile_tt.lib", fast = "build/tfo_tile/spread/views/tfo_tile_ff.lib" }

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
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clk_reset_sync.stage1"]
reason = "asynchronous reset port, synchronized in the clk domain by tfo_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["s_axis_aresetn"]
to     = ["u_ingress_reset_sync.stage1"]
reason = "asynchronous reset port, synchronized in the s_axis_aclk domain by tfo_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["u_ingress_fifo.read_ack", "u_ingress_fifo.read_reset_active", "u_ingress_fifo.write_reset_active"]
reason = "reset handshake of the ingress FIFO, each level taken into the other domain by a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["mbist_start"]
to     = ["u_mbist.u_start_sync.stage1"]
reason = "asynchronous BIST start, synchronized in the clk domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress_fifo.read_gray", "u_ingress_fifo.write_gray"]
reason = "Gray-coded pointers of the ingress FIFO, one bit changing per transfer"

[[crossing]]
scheme = "qualified"
from   = ["u_ingress_fifo.storage"]
reason = "FIFO words, read or counted only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_ingress_fifo.cut_starts"]
reason = "count of the packets whose header was taken after s_axis_aresetn fell, launched at the edge that launches the write reset level and held while that level is high, read only in the first cycle that the level's synchronizer shows it"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_tile_*.scan_in"]
reason = "scan inputs carry data only in mode shift, where scan_en selects them; in func and mbist the tiles' scan flops take their functional inputs"

[[crossing]]
scheme = "static"
from   = ["u_tile_*.rt_peak_hyp", "u_tile_*.rt_res_hyp"]
reason = "bit 3 of a tile's hypothesis is a tie to 0 while LANES is 8 or less, so it has no clock"

# ---------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------
# With the straps and the strapped tile's views the top's own drop read
# 0.615% VDD and 0.603% VSS, against 0.989% and 1.187% for the frozen
# top. The goal leaves about 7% for the tile's later power, and the
# frozen top fails it.
[[goal]]
figure = "ir_drop_pct"
max    = 0.66
