# =====================================================================
# place.tcl
# Global placement, scan chains, repair and legal placement of tfo_tile
# =====================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage floorplan
read_constraints
set_layers

# ---------------------------------------------------------------------
# First placement and scan chains
# ---------------------------------------------------------------------
# A quick placement by wire length alone gives the flop locations that
# the chains are stitched by. The timed placement then starts afresh.
global_placement -skip_io -density $::env(PLACE_DENSITY)
stitch_scan_chains $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_MAX) scan_in scan_out $::env(SCAN_TAIL_EXCLUDE)

# Some inputs reach gates ahead of their port registers, and every port
# must meet a buffer first, so each input gets one at its pin
buffer_ports -inputs

# ---------------------------------------------------------------------
# Timed placement
# ---------------------------------------------------------------------
run_hook place
global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_stage global "global placement"

# ---------------------------------------------------------------------
# Repair and legal placement
# ---------------------------------------------------------------------
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
detailed_placement

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place "detailed placement"
save_stage placed

# ---------------------------------------------------------------------
# Global route estimate
# ---------------------------------------------------------------------
global_route -verbose -allow_congestion -congestion_report_file [report_file place_congestion.rpt]
estimate_parasitics -global_routing
report_stage route "global route estimate"
