# =====================================================================
# place.tcl
# Global placement, scan chains, repair and legal placement of tfo_top
# =====================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage floorplan
read_constraints
set_layers

# ---------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------
# Placement adds and sizes no cells here. A buffer that it added would
# join no spine region and could not enter one, so it would stand in the
# west or east logic, hundreds of microns from the tile pins it drives.
run_hook place
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY)

# The spine regions have put each spine stage into its own column. They
# are lifted so that later buffers can join the stages in the channel.
foreach column {0 1 2 3} {
  remove_region spine_$column
}

# ---------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------
# The top's chains follow the timed placement, so that every hop is short.
stitch_domain_chains $::env(SCAN_DOMAINS) $::env(SCAN_CHAIN_MAX) \
  scan_in scan_out $::env(SCAN_TAIL_EXCLUDE)

estimate_parasitics -placement
report_stage global "global placement"
save_stage global

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------
buffer_ports -inputs -outputs
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
repair_timing -setup

estimate_parasitics -placement
report_stage repaired "repair"
save_stage repaired

# ---------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage place "detailed placement"
save_stage placed
