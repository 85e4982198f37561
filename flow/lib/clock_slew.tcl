# =====================================================================
# clock_slew.tcl
# Clock-tree slew of a routed block, one mode and corner
# =====================================================================

source [file join [file dirname [info script]] setup.tcl]

set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set limit  $::env(CLOCK_SLEW_LIMIT)

read_libraries [list $corner]
# CHECK_DB points the check at an ECO's database instead of final/
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  read_db $::env(CHECK_DB)
} else {
  read_db [file join $::env(RESULTS_DIR) final $::env(DESIGN_NAME).odb]
}

set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(CHECK_SDC)
read_constraints
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------
# Parasitics of the final layout
# ---------------------------------------------------------------------
set spef [report_file clock_slew_${mode}_$corner.spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
file delete $spef

# ---------------------------------------------------------------------
# Pins of the tree
# ---------------------------------------------------------------------
# The walk starts at each clock's source and passes every cell that is
# not a register, so buffers, inverters, clock gates and muxes are all
# taken with their inputs and outputs, down to the register clock pins.
set tree {}
set sinks 0
foreach clock [all_clocks] {
  set front [get_property $clock sources]
  while {[llength $front]} {
    set pin   [lindex $front 0]
    set front [lrange $front 1 end]
    set name  [get_full_name $pin]
    if {[dict exists $tree $name]} continue
    dict set tree $name $pin

    if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
      if {[get_property $pin is_register_clock]} {
        incr sinks
        continue
      }
      set inst [get_property $pin instance]
      lappend front {*}[get_pins -of_objects $inst -filter "direction == output"]
      continue
    }

    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend front $load
    }
  }
}
if {$sinks == 0} {
  puts "FAIL: $mode $corner: no register clock pin was reached"
  exit 1
}

# ---------------------------------------------------------------------
# Slew against the limit
# ---------------------------------------------------------------------
set rows {}
dict for {name pin} $tree {
  lappend rows [list $name [get_property $pin slew_max]]
}
set rows [lsort -real -decreasing -index 1 $rows]

set report [open [report_file clock_slew_${mode}_$corner.txt] w]
puts $report "Clock-tree slew, mode $mode, corner $corner, limit $limit ps"
puts $report [format "  %-60s %8s" pin "slew ps"]
foreach row [lrange $rows 0 19] {
  puts $report [format "  %-60s %8.1f" {*}$row]
}
close $report

set over {}
foreach row $rows {
  if {[lindex $row 1] > $limit} {
    lappend over $row
  }
}
lassign [lindex $rows 0] worst_pin worst
set summary [format "%s %s: %d pins, %d register clock pins, worst %.1f ps at %s, limit %s ps" \
               $mode $corner [llength $rows] $sinks $worst $worst_pin $limit]
if {[llength $over]} {
  puts "FAIL: $summary, [llength $over] pins over"
  foreach row [lrange $over 0 9] {
    puts [format "FAIL:   %-60s %8.1f ps" {*}$row]
  }
  exit 1
}
puts "clock slew: $summary"
