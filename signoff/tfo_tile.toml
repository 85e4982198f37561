# =====================================================================
# tfo_tile.toml
# Sign-off configuration of the hardened tile
# =====================================================================

include = "signoff/tfo_tile.limits.toml"
design  = "designs/tfo_tile.json"

# ---------------------------------------------------------------------
# Built views
# ---------------------------------------------------------------------
[files]
synth = "build/tfo_tile/synth/tfo_tile.v"
def   = "build/tfo_tile/final/tfo_tile.def"
gds   = "build/tfo_tile/final/tfo_tile.gds"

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
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
