# =====================================================================
# setup.tcl
# Libraries, design and constraints for a layout session
# =====================================================================

# ---------------------------------------------------------------------
# Hooks
# ---------------------------------------------------------------------
# A hook is an optional file of the router's own commands for one step,
# kept with the tool settings so that the flow itself stays portable.
proc run_hook {name} {
  if {![info exists ::env(PNR_HOOK_DIR)]} return
  set path [file join $::env(PNR_HOOK_DIR) $name.tcl]
  if {[file exists $path]} {
    puts "hook: $path"
    uplevel #0 [list source $path]
  }
}

# ---------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------
# With corners named, each reads its own Liberty files (LIB_FILES_SS and
# so on). Corners must be defined before the first library is read.
proc read_libraries {{corners {}}} {
  if {[llength $corners]} {
    define_corners {*}$corners
  }
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEF) {
    read_lef $lef
  }
  if {[llength $corners] == 0} {
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
    return
  }
  foreach corner $corners {
    foreach lib $::env(LIB_FILES_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
}

# ---------------------------------------------------------------------
# Design and constraints
# ---------------------------------------------------------------------
proc read_stage {stage} {
  read_db [file join $::env(RESULTS_DIR) $stage.odb]
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  run_hook constraints
}

# Layers need the tracks, so they are set once the rows exist.
proc set_layers {} {
  set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $layers -clock $layers
}

# ---------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------
# The DEF is for sign-off and pictures, the netlist for equivalence.
proc save_stage {stage} {
  write_db      [file join $::env(RESULTS_DIR) $stage.odb]
  write_def     [file join $::env(RESULTS_DIR) $stage.def]
  write_verilog [file join $::env(RESULTS_DIR) $stage.v]
}

proc report_file {name} {
  set folder [file join $::env(RESULTS_DIR) reports]
  file mkdir $folder
  return [file join $folder $name]
}
