# =====================================================================
# pin_constants.tcl
# Timing under the pin constants of the level above
# =====================================================================

# The level above straps some pins of every instance and holds others in
# a mode, and the timer then takes inputs of a gate that carry one signal
# as switching together, which is slower than the tables alone. Timed
# with its pins free, the block never sees that, so each set of constants
# in PIN_CONSTANT_SETS is timed, and repaired where it misses, on its own.
#
# A set is written NAME:PIN=VALUE,PIN=VALUE; a bus takes its value as a
# number, bit 0 first.

proc pin_constant_sets {} {
  set sets {}
  if {![info exists ::env(PIN_CONSTANT_SETS)]} {
    return $sets
  }
  foreach entry $::env(PIN_CONSTANT_SETS) {
    if {![regexp {^([A-Za-z0-9_]+):(.+)$} $entry -> name body]} {
      error "pin constants: cannot read set '$entry'"
    }
    set values {}
    foreach item [split $body ,] {
      if {![regexp {^([A-Za-z0-9_]+)=([0-9]+)$} $item -> port value]} {
        error "pin constants: cannot read '$item' in set $name"
      }
      lappend values $port $value
    }
    lappend sets $name $values
  }
  return $sets
}

# Bit pins of a port, bit 0 first
proc pin_constant_bits {port} {
  set bits {}
  for {set bit 0} {1} {incr bit} {
    set pin [get_ports -quiet "${port}\[$bit\]"]
    if {[llength $pin] == 0} break
    lappend bits $pin
  }
  if {[llength $bits] == 0} {
    set bits [get_ports -quiet $port]
  }
  if {[llength $bits] == 0} {
    error "pin constants: no port $port"
  }
  return $bits
}

proc apply_pin_constants {values} {
  foreach {port value} $values {
    set bit 0
    foreach pin [pin_constant_bits $port] {
      set_case_analysis [expr {($value >> $bit) & 1}] $pin
      incr bit
    }
    if {$value >> $bit} {
      error "pin constants: $value does not fit $port"
    }
  }
}

proc remove_pin_constants {values} {
  foreach {port value} $values {
    foreach pin [pin_constant_bits $port] {
      unset_case_analysis $pin
    }
  }
}

# Setup, and hold where it was missed, repaired under each set in turn.
# A second round takes the sets that a later repair pushed back.
proc repair_pin_constants {setup_margin hold_margin} {
  for {set round 1} {$round <= 2} {incr round} {
    set repaired 0
    foreach {name values} [pin_constant_sets] {
      apply_pin_constants $values
      set setup [worst_slack -max]
      set hold  [worst_slack -min]
      puts [format "pin constants: round %d %s setup %.1f hold %.1f" $round $name $setup $hold]
      if {$setup < $setup_margin} {
        repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
        incr repaired
      }
      if {$hold < 0} {
        repair_timing -hold -hold_margin $hold_margin
        incr repaired
      }
      remove_pin_constants $values
    }
    if {$repaired == 0} break
  }
}

# One line a set, and a FAIL line for each set that misses
proc report_pin_constants {} {
  set failed 0
  foreach {name values} [pin_constant_sets] {
    apply_pin_constants $values
    set setup [worst_slack -max]
    set hold  [worst_slack -min]
    remove_pin_constants $values
    set verdict ok
    if {$setup < 0 || $hold < 0} {
      set verdict FAIL
      incr failed
    }
    puts [format "pin constants: %-10s setup %7.1f hold %7.1f %s" $name $setup $hold $verdict]
    if {$verdict eq "FAIL"} {
      puts "FAIL: pin constants $name miss"
    }
  }
  return $failed
}
