# =====================================================================
# cts.tcl
# Clock tree, post-tree repair and legal placement of tfo_tile
# =====================================================================

set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]

read_stage placed
read_constraints
set_layers

# ---------------------------------------------------------------------
# Clock wires
# ---------------------------------------------------------------------
# The platform prices clock wires at 51 ohm/um, but the tree routes on
# the upper layers. Pricing them as M5 keeps the tree from being built
# for wires nearly three times too resistive.
proc set_clock_wires {} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}
set_clock_wires

# ---------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------
# The tile clock gate and the lane gates stay as the RTL placed them,
# and each gets its own tree behind it. Gate-enable flops and port
# registers sit on the ungated trunk.
set_cts_config -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
               -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) \
                     -buf_list $::env(CTS_BUFFERS) \
                     {*}$::env(CTS_ARGS)
run_hook cts

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage tree "clock tree, before repair"

# ---------------------------------------------------------------------
# Constraints on the built tree
# ---------------------------------------------------------------------
# The port budgets count from the mean register arrival, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_clock_wires
set_propagated_clock [all_clocks]

# The scan enable is freed so that shift paths into SI get hold repair
# here. Sign-off holds it at each mode's value by case analysis.
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------
estimate_parasitics -placement
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
detailed_placement

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_pin_constants $::env(PIN_CONSTANT_MARGIN) $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > [report_file cts_skew.txt]
report_stage cts "clock tree and repair"
save_stage cts
