# =====================================================================
# clock_fix.tcl
# Clock feed repair for a capture SRAM's buffer
# =====================================================================

proc fail {text} {
  puts "FAIL: $text"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Each mode and corner is timed in a session of its own, which runs this
# file with ECO_CLOCK_MEASURE set. Constraints read into one session add
# up, so modes cannot share it, and one corner alone is how the
# clock-slew check and sign-off time.
set script  [file normalize [info script]]
set measure [setting ECO_CLOCK_MEASURE ""]
set corners [expr {$measure eq "" ? {ss} : [list [lindex $measure 1]]}]
source [file join [file dirname $script] .. setup.tcl]

proc worst_slew {pins} {
  set worst 0.0
  set where ""
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  return [list $worst $where]
}

# ---------------------------------------------------------------------
# Timing session of one mode and corner
# ---------------------------------------------------------------------
if {$measure ne ""} {
  lassign $measure mode corner sdc db spef
  read_db $db
  set ::clock_tree_built 1
  set ::env(SDC_FILE) $sdc
  read_constraints
  set_propagated_clock [all_clocks]
  read_spef $spef

  # The same walk as the design's clock-slew check: from each clock
  # source through every cell that is not a register, down to the
  # register clock pins
  set tree [dict create]
  foreach clock [all_clocks] {
    set front [get_property $clock sources]
    while {[llength $front]} {
      set pin   [lindex $front 0]
      set front [lrange $front 1 end]
      set name  [get_full_name $pin]
      if {[dict exists $tree $name]} continue
      dict set tree $name $pin

      if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
        if {![get_property $pin is_register_clock]} {
          lappend front {*}[get_pins -of_objects [get_property $pin instance] -filter "direction == output"]
        }
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        lappend front {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
      }
    }
  }

  lassign [worst_slew [dict values $tree]] slew pin
  puts [format "measure: %s %s %.1f %s %.1f %.1f" $mode $corner $slew $pin \
          [worst_slack -max] [worst_slack -min]]
  exit
}

# ---------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------
set input  [setting ECO_CLOCK_INPUT build/tfo_top_fast/final/tfo_top.odb]
set output [setting ECO_CLOCK_OUTPUT [file join $::env(RESULTS_DIR) clock_fix]]
set sram_name [setting ECO_CLOCK_SRAM u_capture_0]
set modes  [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE) mbist $::env(MBIST_SDC_FILE)]
set check_corners {ss tt ff}

set inputs [list $input $::env(RCX_RULES) {*}[dict values $modes]]
foreach corner $check_corners {
  lappend inputs {*}$::env(LIB_FILES_[string toupper $corner])
}
foreach path $inputs {
  if {![file readable $path]} {
    fail "input '$path' cannot be read"
  }
}
if {[file extension $input] ne ".odb"} {
  fail "input '$input' is not a routed database (.odb)"
}
file mkdir $output

# ---------------------------------------------------------------------
# Timing sessions
# ---------------------------------------------------------------------
# Each mode's three corners run side by side, one thread each. A result
# is the worst clock-tree slew with its pin, and setup and hold WNS.
proc measure {db spefs} {
  global script modes check_corners
  set results [dict create]
  dict for {mode sdc} $modes {
    set sessions {}
    foreach corner $check_corners {
      set ::env(ECO_CLOCK_MEASURE) [list $mode $corner $sdc $db [dict get $spefs $corner]]
      lappend sessions $corner [open "|[list [info nameofexecutable] -no_init -no_splash -threads 1 -exit $script] 2>@1"]
    }
    unset ::env(ECO_CLOCK_MEASURE)
    foreach {corner session} $sessions {
      set text [read $session]
      set status [catch {close $session}]
      if {$status || ![regexp -line {^measure: \S+ \S+ (\S+) (\S+) (\S+) (\S+)$} $text -> slew pin setup hold]} {
        puts $text
        fail "the timing session of $mode at $corner gave no result"
      }
      dict set results "$mode $corner" [list $slew $pin $setup $hold]
    }
  }
  return $results
}

# ---------------------------------------------------------------------
# Routed design
# ---------------------------------------------------------------------
read_db $input
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers

set block [ord::get_db_block]

# Read back from a written SPEF, as the routing stage does
set start_spef [file join $output start.spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $start_spef
read_spef $start_spef

set start_spefs [dict create]
foreach corner $check_corners {
  dict set start_spefs $corner $start_spef
}
set before [measure $input $start_spefs]

# ---------------------------------------------------------------------
# SRAM clock buffer and its feed
# ---------------------------------------------------------------------
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  fail "net [$net getName] has no driving cell"
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc wire_um {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return "no wire"
  }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} continue
    set length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
    dict incr lengths [[$shape getTechLayer] getName] $length
  }
  set total [expr {[tcl::mathfunc::round [tcl::mathop::+ 0 {*}[dict values $lengths]]]}]
  set layers [lmap {layer length} [lsort -stride 2 -index 0 $lengths] {format "%s %.1f" $layer [to_um $length]}]
  return [format "%.1f um (%s)" [to_um $total] [join $layers ", "]]
}

set sram [find_macro $sram_name]
set sram_pin ""
foreach iterm [$sram getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    set sram_pin $iterm
  }
}
if {$sram_pin eq ""} {
  fail "[$sram getName] has no clock pin on a clock net"
}
set buffer   [driver_of [$sram_pin getNet]]
set feed_net ""
foreach iterm [$buffer getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    set feed_net [$iterm getNet]
    set buffer_input $iterm
  }
}
if {$feed_net eq ""} {
  fail "clock buffer [$buffer getName] has no input net"
}
set driver [driver_of $feed_net]

set pin_box    [$sram_pin getBBox]
set buffer_box [$buffer getBBox]
set reach [to_um [expr {abs([$pin_box xCenter] - [$buffer_box xCenter]) + abs([$pin_box yCenter] - [$buffer_box yCenter])}]]
set feed_loads [lmap iterm [$feed_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  get_pins [pin_name $iterm]
}]
lassign [worst_slew $feed_loads] feed_slew feed_pin
puts [format "clock fix: %s clock pin is driven by %s (%s), %.1f um from the pin; its input sees %.1f ps at SS" \
        [$sram getName] [$buffer getName] [[$buffer getMaster] getName] $reach \
        [get_property [get_pins [pin_name $buffer_input]] slew_max]]
puts [format "clock fix: feed net %s, driver %s (%s), %d loads, %s, worst load slew %.1f ps at %s" \
        [$feed_net getName] [$driver getName] [[$driver getMaster] getName] [llength $feed_loads] \
        [wire_um $feed_net] $feed_slew $feed_pin]

# ---------------------------------------------------------------------
# Driver size
# ---------------------------------------------------------------------
# The tree stage places the SRAM buffer beside its pin, so no move of it
# shortens the wire that makes its slow input edge. The feed driver takes
# the next larger tree buffer, and the routed parasitics tell whether that
# serves before anything is routed.
set buffers $::env(CTS_BUFFERS)
set old_master [[$driver getMaster] getName]
set index [lsearch -exact $buffers $old_master]
if {$index < 0 || $index + 1 >= [llength $buffers]} {
  fail "feed driver [$driver getName] is $old_master, with no larger tree buffer in '$buffers'"
}
set new_master [lindex $buffers [expr {$index + 1}]]

global_route -start_incremental
lassign [$driver getLocation] old_x old_y
replace_cell $driver $new_master
lassign [worst_slew $feed_loads] predicted predicted_pin
puts [format "clock fix: %s resized %s to %s, worst load slew %.1f ps predicted at SS on the present wires" \
        [$driver getName] $old_master $new_master $predicted]
if {$predicted >= $feed_slew} {
  fail "a larger feed driver does not lower the slew ($feed_slew to $predicted ps)"
}

# ---------------------------------------------------------------------
# Legal place of the resized driver
# ---------------------------------------------------------------------
# Fill in the driver's row beside it is removed, and every other cell is
# locked, so that detailed placement moves the driver alone.
set fill_pattern {^(FILLER|DECAP)}
set box   [$driver getBBox]
set width [[$driver getMaster] getWidth]
set removed_fill 0
foreach inst [$block getInsts] {
  if {![regexp $fill_pattern [[$inst getMaster] getName]]} continue
  set fill_box [$inst getBBox]
  if {[$fill_box yMin] == [$box yMin] && [$fill_box xMin] < [$box xMax] + $width && [$fill_box xMax] > [$box xMin] - $width} {
    odb::dbInst_destroy $inst
    incr removed_fill
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {$inst ne $driver && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
lassign [$driver getLocation] new_x new_y
set moved [to_um [expr {abs($new_x - $old_x) + abs($new_y - $old_y)}]]

set cells_before [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
global_connect
set added_fill [expr {[llength [$block getInsts]] - $cells_before}]
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal after the resize: $message"
}
puts [format "clock fix: %s moved %.2f um to a legal place, %d fill cells removed, %d placed again" \
        [$driver getName] $moved $removed_fill $added_fill]

# ---------------------------------------------------------------------
# Routes of the resized driver
# ---------------------------------------------------------------------
set touched {}
foreach iterm [$driver getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  lappend touched $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
               -top_routing_layer $::env(MAX_ROUTING_LAYER) \
               -output_drc [file join $output route_drc.rpt]
puts "clock fix: nets routed again: [join [lmap net $touched {$net getName}] {, }]"
puts "clock fix: feed net after routing [wire_um $feed_net]"

# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------
set unrouted [llength [lmap net $touched {if {[$net getWire] ne "NULL"} continue; set net}]]
tee -variable antenna_text [list check_antennas -report_file [file join $output antenna.rpt]]
if {![regexp {Found (\d+) net violations} $antenna_text -> antennas]} {
  fail "the antenna check gave no count"
}
set drc [file join $output drc.rpt]
drt::check_drc -output_file $drc
if {![file readable $drc]} {
  fail "the rule check wrote no report"
}
set file [open $drc]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "clock fix: $unrouted touched nets without a wire, $violations rule violations, $antennas antenna violations"

# ---------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches. The rules hold one RC model, so every corner's SPEF
# comes from the one extraction.
set eco [file join $output $::env(DESIGN_NAME)]
write_db  $eco.odb
write_def $eco.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $eco.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
set spefs [dict create]
foreach corner $check_corners {
  dict set spefs $corner ${eco}_$corner.spef
  write_spef ${eco}_$corner.spef
}
file delete $start_spef

set after [measure $eco.odb $spefs]

# ---------------------------------------------------------------------
# Before and after
# ---------------------------------------------------------------------
set limit $::env(CLOCK_SLEW_LIMIT)
set faults {}
dict for {mode sdc} $modes {
  foreach corner $check_corners {
    lassign [dict get $before "$mode $corner"] slew_before pin_before setup_before hold_before
    lassign [dict get $after  "$mode $corner"] slew_after  pin_after  setup_after  hold_after
    puts [format "clock fix: slew   %-5s %s %6.1f ps -> %6.1f ps  (%s -> %s)" $mode [string toupper $corner] \
            $slew_before $slew_after $pin_before $pin_after]
    if {$slew_after >= $slew_before} {
      lappend faults "$mode $corner slew not lower ($slew_before to $slew_after ps)"
    }
    if {$slew_after > $limit} {
      lappend faults "$mode $corner slew $slew_after ps over the $limit ps limit"
    }
    if {$corner eq "tt"} continue
    puts [format "clock fix: timing %-5s %s setup WNS %7.1f ps -> %7.1f ps, hold WNS %7.1f ps -> %7.1f ps" \
            $mode [string toupper $corner] $setup_before $setup_after $hold_before $hold_after]
    if {$setup_after < 0 || $hold_after < 0} {
      lappend faults "$mode $corner timing not met after the fix"
    }
  }
}

if {$unrouted > 0 || $violations > 0 || $antennas > 0} {
  lappend faults "$unrouted unrouted nets, $violations rule and $antennas antenna violations"
}
if {[llength $faults]} {
  fail [join $faults "; "]
}
puts "clock fix: done, results in $output"
