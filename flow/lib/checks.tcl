# =====================================================================
# checks.tcl
# Landing checks of a placed block in one mode
# =====================================================================

source [file join [file dirname [info script]] setup.tcl]

set failures 0
proc fail {text} {
  incr ::failures
  puts "FAIL: $text"
}

read_libraries
read_stage placed
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------
# Constraints that match nothing
# ---------------------------------------------------------------------
# Each object query of the SDC is watched while the file is read, and an
# empty answer fails, whether or not the command behind it complains.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
namespace eval ::watched {}
foreach query $queries {
  rename ::$query ::watched::$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::watched::QUERY {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      fail "the SDC query 'QUERY $args' matches nothing"
    }
    return $found
  }]
}

set ::env(SDC_FILE) $::env(CHECK_SDC)
read_constraints

foreach query $queries {
  rename ::$query {}
  rename ::watched::$query ::$query
}
puts "constraints: read $::env(CHECK_SDC)"

# ---------------------------------------------------------------------
# Unconstrained endpoints and other gaps
# ---------------------------------------------------------------------
with_output_to_variable gaps {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
              -no_output_delay -multiple_clock -loops -generated_clocks
}
# A block's timing view cannot show that a pin held constant makes its
# gates switch as one, and the timer warns of it (the message's code is
# TIED_PINS_WARNING, set with the tools). The pins that the design
# holds constant on purpose (TIED_MODEL_PINS, with the reason in the
# level's settings) may stand, but only when the warning names exactly as many pins as those
# patterns find on the block instances, and no other.
proc tied_allowed {line} {
  if {![info exists ::env(TIED_MODEL_PINS)] || $::env(TIED_MODEL_PINS) eq ""} {
    return 0
  }
  if {![info exists ::env(TIED_PINS_WARNING)]
      || ![regexp "$::env(TIED_PINS_WARNING).*: (.*)\$" $line -> listing]} {
    return 0
  }
  set more 0
  if {[regexp {^(.*) and (\d+) more\.?$} $listing -> listing more]} {}
  set names [lmap name [split [string trimright $listing "."] ","] { string trim $name }]
  foreach name $names {
    if {![tied_pattern $name]} {
      fail "check_setup: tied pin $name is not among TIED_MODEL_PINS"
      return 1
    }
  }
  set expected 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[tied_pattern "[$inst getName]/[[$iterm getMTerm] getName]"]} {
        incr expected
      }
    }
  }
  set listed [expr {[llength $names] + $more}]
  if {$listed != $expected} {
    fail "check_setup: $listed tied pins named, $expected match TIED_MODEL_PINS"
    return 1
  }
  puts "tied model pins: $listed, all among TIED_MODEL_PINS"
  return 1
}
proc tied_pattern {name} {
  foreach pattern $::env(TIED_MODEL_PINS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

foreach line [split [string trim $gaps] "\n"] {
  if {[string trim $line] ne "" && ![tied_allowed $line]} {
    fail "check_setup: [string trim $line]"
  }
}

# ---------------------------------------------------------------------
# Placement and macros
# ---------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
}

set die    [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box  [$inst getBBox]
  set name [$inst getName]
  lappend macros $inst
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
        && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "macros: [llength $macros] checked"

# ---------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open_pins > 10} {
  fail "[expr {$open_pins - 10}] more supply pins are unconnected"
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    fail "supply net $net_name is missing"
    continue
  }
  if {[catch {check_power_grid -net $net_name} message]} {
    fail "grid of $net_name: $message"
  }
}
puts "supplies: checked"

# ---------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------
if {$failures} {
  puts "checks: $failures failures with $::env(CHECK_SDC)"
  exit 1
}
puts "checks: passed with $::env(CHECK_SDC)"
