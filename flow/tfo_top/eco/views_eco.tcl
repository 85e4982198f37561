# =====================================================================
# views_eco.tcl
# Abstract and timing views of the strapped top
# =====================================================================

# Each timing view is written in a session with its own corner alone,
# since a view written beside slower corners takes their clock-to-output.
set view $::env(VIEW)
set corners [expr {$view eq "lef" ? {} : [list $view]}]
source [file join [file dirname [info script]] .. setup.tcl]

set eco   [file join $::env(ECO_TOP_OUTPUT) $::env(DESIGN_NAME)]
set views [file join $::env(ECO_TOP_OUTPUT) views $::env(DESIGN_NAME)]
file mkdir [file dirname $views]
read_db $eco.odb

# ---------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views.lef
  exit
}

# ---------------------------------------------------------------------
# Constraints for the timing view
# ---------------------------------------------------------------------
# The driving cells are left out, because the view would count each
# clock port's driver into every arc.
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set kept {}
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    lappend kept $line
  }
}
set view_sdc $views.$view.sdc
set copy [open $view_sdc w]
puts $copy [join $kept "\n"]
close $copy

set ::clock_tree_built 1
set ::env(SDC_FILE) $view_sdc
read_constraints
set_propagated_clock [all_clocks]

# The view serves every mode of the level above
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports mbist_en]

read_spef $eco.spef

# ---------------------------------------------------------------------
# Timing view
# ---------------------------------------------------------------------
write_timing_model -corner $view -library_name $::env(DESIGN_NAME)_$view ${views}_$view.lib
