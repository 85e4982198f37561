# =====================================================================
# route.tcl
# Global and detailed routing, fill and final views of tfo_tile
# =====================================================================

set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]

read_stage cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers

# The scan enable is left free here too, as in the tree stage
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------
# No overflow is accepted: a congested route is judged and mended at
# placement rather than left to the detailed router.
global_route -verbose -congestion_report_file [report_file groute_congestion.rpt]
estimate_parasitics -global_routing
report_stage groute "global route"

# ---------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------
global_route -start_incremental
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_pin_constants $::env(PIN_CONSTANT_MARGIN) $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file [report_file groute_congestion.rpt]
check_placement -verbose

estimate_parasitics -global_routing
report_stage repaired "repair on global routes"

# ---------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------
# Fill goes in before detailed routing, so that the router sees the
# decap cells. The taps stay where the floorplan put them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ---------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
               -top_routing_layer $::env(MAX_ROUTING_LAYER) \
               -output_drc [report_file route_drc.rpt]
run_hook route

check_antennas -report_file [report_file antenna.rpt]

# ---------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
set final [file join $::env(RESULTS_DIR) final $::env(DESIGN_NAME)]
write_db  $final.odb
write_def $final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $final.v

# ---------------------------------------------------------------------
# Timing on extracted parasitics
# ---------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final.spef
read_spef $final.spef
report_clock_skew > [report_file final_skew.txt]
report_stage final "routed and extracted"
report_pin_constants
