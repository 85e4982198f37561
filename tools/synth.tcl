# =====================================================================
# synth.tcl
# Synthesis of one level to a gate netlist
# =====================================================================

set top     $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)

# ---------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------
set_thread_count $::env(SYNTH_THREADS)
read_liberty -dont_use [concat $::env(DONT_USE_CELLS) $::env(SYNTH_DONT_USE)] {*}$::env(LIB_FILES)
read_lef $::env(TECH_LEF) {*}$::env(SC_LEF)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# ---------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------
# Registers keep their names and polarity, so that the register check of
# sign-off and the equivalence proof pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ---------------------------------------------------------------------
# Sources and constraints
# ---------------------------------------------------------------------
# A speed grade selects its RTL by defines (NAME=VALUE), none for release 1.0
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
  foreach define $::env(RTL_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top $top {*}$defines {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# ---------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# ---------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
write_register_record -flat $out_dir/synth_registers.tsv
write_netlist -flat $out_dir/synth.v
