# =====================================================================
# spread_clocks.tcl
# Clock-cell spreading over the strapped tfo_tile
# =====================================================================

set corners {ss ff}
source [file join [file dirname [info script]] .. setup.tcl]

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

set input  [setting SPREAD_INPUT build/tfo_tile/straps/tfo_tile.odb]
set output [setting SPREAD_OUTPUT build/tfo_tile/spread]
set cells_file [setting SPREAD_CELLS ""]
set power_file [setting SPREAD_POWER build/signoff/tfo_tile/power/instances.tsv]
foreach path [list $input $cells_file $power_file $::env(SHIFT_SDC_FILE)] {
  if {$path eq "" || ![file readable $path]} {
    fail "input '$path' cannot be read"
  }
}
file mkdir $output

read_db $input
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------
# Timing by mode and corner
# ---------------------------------------------------------------------
# The shift constraints define every clock, delay and case of the
# functional ones again, so reading one file over the other switches
# the mode in the same session.
# The scan enable is left free in func, as in the routing stage, and
# held high in shift, where the chains are timed. Its shift input delay
# is removed again in func, because the functional constraints set none
# and it would time the enable at 3 ns against the clock gates.
proc read_mode {mode} {
  if {$mode eq "shift"} {
    read_sdc $::env(SHIFT_SDC_FILE)
    set_propagated_clock [all_clocks]
    return
  }
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  unset_input_delay -clock clk [get_ports scan_en]
  unset_case_analysis [get_ports scan_en]
}

proc report_modes {stage} {
  set lines {}
  foreach mode {func shift} {
    read_mode $mode
    foreach corner {ss ff} {
      lappend lines [format "timing: %-14s %-5s %s setup %8.1f ps hold %7.1f ps" $stage $mode $corner \
                       [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    report_clock_skew > [report_file ${stage}_${mode}_skew.txt]
  }
  read_mode func
  foreach line $lines {
    puts $line
  }
  set file [open [report_file ${stage}_skew.txt]]
  set text [read $file]
  close $file
  foreach kind {setup hold} {
    if {[regexp "(\[-0-9.\]+) $kind skew" $text -> value]} {
      puts [format "timing: %-14s func  %s skew %8.2f ps" $stage $kind $value]
    }
  }
}

proc report_timing_stage {stage title spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  report_stage $stage $title
  report_clock_skew > [report_file ${stage}_skew.txt]
  report_clock_skew -hold >> [report_file ${stage}_skew.txt]
  report_modes $stage
  report_pin_constants
}

# ---------------------------------------------------------------------
# Timing before the move
# ---------------------------------------------------------------------
report_timing_stage spread_start "strapped, before the move" [file join $output start.spef]

# ---------------------------------------------------------------------
# Cells to move
# ---------------------------------------------------------------------
set file [open $cells_file]
set header {}
set listed {}
while {[gets $file line] >= 0} {
  if {[string index $line 0] eq "#" || [string trim $line] eq ""} continue
  set fields [split $line "\t"]
  if {$header eq ""} {
    set header $fields
    set column [lsearch -exact $header name]
    if {$column < 0} {
      fail "$cells_file has no column name"
    }
    continue
  }
  set inst [$block findInst [lindex $fields $column]]
  if {$inst eq "NULL"} {
    fail "$cells_file lists [lindex $fields $column], which the tile does not hold"
  }
  lappend listed $inst
}
close $file
if {[llength $listed] == 0} {
  fail "$cells_file lists no cell"
}
foreach inst $listed {
  set master [[$inst getMaster] getName]
  set is_tree 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      set is_tree 1
    }
  }
  if {!$is_tree} {
    fail "[$inst getName] ($master) drives no clock net"
  }
}
puts "spread: [llength $listed] clock-tree cells listed in $cells_file"

# ---------------------------------------------------------------------
# Rails and their feeds
# ---------------------------------------------------------------------
# Cell current flows along the M1 and M2 rails to the grid's via stacks
# under the M5 straps, and up each stack. A cell's drop is modelled as
# the rail between it and the two stacks around it, each stack fed by
# every cell on its two segments, and the stacks held at the strap.
set rail_net [dict create]
set feeds [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M2"} {
          dict lappend feeds [$sbox yCenter] [$sbox xCenter]
        }
        continue
      }
      if {[[$sbox getTechLayer] getName] eq "M2" && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
        dict set rail_net [$sbox yCenter] $net_name
      }
    }
  }
}
dict for {y xs} $feeds {
  dict set feeds $y [lsort -integer -unique $xs]
}
puts "spread: [dict size $rail_net] rails, [dict size $feeds] of them with via stacks"

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 1 0] - [lindex $rows 0 0]}]
set site_width [[lindex $rows 0 5] getWidth]
set first_row [lindex $rows 0 0]

proc row_of {y} {
  global first_row row_height
  return [expr {($y - $first_row) / $row_height}]
}

# Cell current at the supply, from the sign-off power of the frozen tile
set current [dict create]
set file [open $power_file]
while {[gets $file line] >= 0 && [string index $line 0] eq "#"} {}
set header [split $line "\t"]
set name_column  [lsearch -exact $header instance]
set total_column [lsearch -exact $header total_w]
if {$name_column < 0 || $total_column < 0} {
  fail "$power_file has no instance and total_w columns"
}
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  dict set current [lindex $fields $name_column] [expr {[lindex $fields $total_column] / 0.7}]
}
close $file

proc segment_of {y x} {
  global feeds
  if {![dict exists $feeds $y]} {
    return {}
  }
  set low ""
  set high ""
  foreach feed [dict get $feeds $y] {
    if {$feed <= $x} {
      set low $feed
    } elseif {$high eq ""} {
      set high $feed
    }
  }
  if {$low eq "" || $high eq ""} {
    return {}
  }
  return [list $low $high]
}

# Sources are kept by rail segment, named by the rail and its west
# feed, and each feed sums the shares of current that reach it
proc add_source {y name x amps {sign 1}} {
  global sources feed_current
  set segment [segment_of $y $x]
  if {$segment eq ""} return
  lassign $segment low high
  set key "$y $low"
  if {$sign > 0} {
    dict lappend sources $key [list $name $x $amps]
  } elseif {[dict exists $sources $key]} {
    dict set sources $key [lmap source [dict get $sources $key] {
      if {[lindex $source 0] eq $name} continue
      set source
    }]
  }
  set length [expr {double($high - $low)}]
  foreach feed [list $low $high] share [list [expr {($high - $x) / $length}] [expr {($x - $low) / $length}]] {
    set old [expr {[dict exists $feed_current "$y $feed"] ? [dict get $feed_current "$y $feed"] : 0.0}]
    dict set feed_current "$y $feed" [expr {$old + $sign * $share * $amps}]
  }
}

proc remove_source {y name x amps} {
  add_source $y $name $x $amps -1
}

# Sources on each rail: every cell draws its current through the rail
# at its bottom and the one at its top
set fill_pattern {^(FILLER|DECAP)}
set sources [dict create]
set feed_current [dict create]
set occupied [dict create]
set moving [dict create]
foreach inst $listed {
  dict set moving [$inst getName] 1
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp $fill_pattern [$master getName]]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![dict exists $moving $name]} {
    dict lappend occupied [row_of [$box yMin]] [list [$box xMin] [$box xMax]]
  }
  if {![dict exists $current $name]} continue
  set amps [dict get $current $name]
  if {$amps <= 0} continue
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach y [list [$box yMin] [$box yMax]] {
    add_source $y $name $x $amps
  }
}

# Drop on rail y at x in uV, with one cell of the given current added
# there. The rail resistance holds the M1 and M2 rails of 18 nm in
# parallel (1.268 and 0.832 ohm/sq), and the stack 3, 2 and 2 cuts of
# V2, V3 and V4 (17.2, 17.2 and 11.8 ohm a cut).
set rail_ohm  [setting SPREAD_RAIL_OHM_PER_UM 28.0]
set stack_ohm [setting SPREAD_STACK_OHM 20.0]
proc rail_drop {y x amps} {
  global sources feed_current dbu rail_ohm stack_ohm
  set segment [segment_of $y $x]
  if {$segment eq ""} {
    return 1e9
  }
  lassign $segment low high
  set length [expr {double($high - $low)}]
  set sum [expr {$amps * ($x - $low) * ($high - $x) / $length}]
  if {[dict exists $sources "$y $low"]} {
    foreach source [dict get $sources "$y $low"] {
      lassign $source name position value
      set sum [expr {$sum + $value * (min($x, $position) - $low) * ($high - max($x, $position)) / $length}]
    }
  }
  set rail [expr {$rail_ohm * $sum / $dbu}]
  set stack 0.0
  foreach feed [list $low $high] share [list [expr {($high - $x) / $length}] [expr {($x - $low) / $length}]] {
    set into [expr {[dict exists $feed_current "$y $feed"] ? [dict get $feed_current "$y $feed"] : 0.0}]
    set stack [expr {$stack + $share * $stack_ohm * ($into + $share * $amps)}]
  }
  return [expr {1e6 * ($rail + $stack)}]
}

proc span_free {spans x0 x1} {
  foreach span $spans {
    lassign $span low high
    if {$x0 < $high && $x1 > $low} {
      return 0
    }
  }
  return 1
}

# ---------------------------------------------------------------------
# New places
# ---------------------------------------------------------------------
# Each cell, worst first, takes the free place within the search box
# where the drop on its two rails, with it there, is least. A new place
# keeps apart from every other listed cell, a place within 5% of the
# best goes to the nearest one, and a cell moves only if that gains
# SPREAD_GAIN of its drop, so that the tree is changed no more than
# needed.
set radius [expr {round([setting SPREAD_RADIUS 3.0] * $dbu)}]
set reach  [setting SPREAD_ROWS 4]
set apart  [expr {round([setting SPREAD_APART 2.0] * $dbu)}]
set gain   [setting SPREAD_GAIN 0.1]
set step   [expr {[setting SPREAD_STEP_SITES 2] * $site_width}]
set pad_sites [setting SPREAD_PAD_SITES 1]
set pad [expr {$pad_sites * $site_width}]
set places [dict create]
foreach inst $listed {
  set box [$inst getBBox]
  dict set places [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clear_of_others {name x y} {
  global places apart
  dict for {other place} $places {
    if {$other eq $name} continue
    lassign $place ox oy
    if {hypot($x - $ox, $y - $oy) < $apart} {
      return 0
    }
  }
  return 1
}

set moves {}
set report [open [file join $output moves.tsv] w]
puts $report [join {name master from_x_um from_y_um to_x_um to_y_um distance_um drop_before_uV drop_after_uV} "\t"]
foreach inst $listed {
  set name   [$inst getName]
  set master [$inst getMaster]
  set width  [$master getWidth]
  set amps   [expr {[dict exists $current $name] ? [dict get $current $name] : 0.0}]
  lassign [$inst getLocation] x0 y0
  set row0 [row_of $y0]
  set centre0 [expr {$x0 + $width / 2}]
  foreach rail [list $y0 [expr {$y0 + $row_height}]] {
    remove_source $rail $name $centre0 $amps
  }
  set here [expr {[rail_drop $y0 $centre0 $amps] + [rail_drop [expr {$y0 + $row_height}] $centre0 $amps]}]

  set candidates {}
  for {set row [expr {$row0 - $reach}]} {$row <= $row0 + $reach} {incr row} {
    if {$row < 0 || $row >= [llength $rows] || $row == $row0} continue
    lassign [lindex $rows $row] row_low row_high row_x0 row_x1 orient
    set spans {}
    if {[dict exists $occupied $row]} {
      foreach span [dict get $occupied $row] {
        if {[lindex $span 1] > $x0 - $radius - $pad && [lindex $span 0] < $x0 + $radius + $width + $pad} {
          lappend spans $span
        }
      }
    }
    set x [expr {$x0 - $radius}]
    set x [expr {$row_x0 + (($x - $row_x0) / $step) * $step}]
    for {} {$x <= $x0 + $radius} {incr x $step} {
      if {$x < $row_x0 || $x + $width > $row_x1} continue
      if {![span_free $spans [expr {$x - $pad}] [expr {$x + $width + $pad}]]} continue
      set centre [expr {$x + $width / 2}]
      if {![clear_of_others $name $centre [expr {$row_low + $row_height / 2}]]} continue
      set cost [expr {[rail_drop $row_low $centre $amps] + [rail_drop $row_high $centre $amps]}]
      lappend candidates [list $cost [expr {hypot($x - $x0, $row_low - $y0)}] $x $row_low $orient $row]
    }
  }
  set x $x0
  set y $y0
  set row $row0
  set cost $here
  set distance 0
  if {[llength $candidates]} {
    set best [lindex [lsort -real -index 0 $candidates] 0 0]
    set near {}
    foreach candidate $candidates {
      if {[lindex $candidate 0] <= 1.05 * $best} {
        lappend near $candidate
      }
    }
    set choice [lindex [lsort -real -index 1 $near] 0]
    if {[lindex $choice 0] < (1.0 - $gain) * $here} {
      lassign $choice cost distance x y orient row
      lappend moves [list $inst $x $y $orient]
      dict lappend occupied $row [list [expr {$x - $pad}] [expr {$x + $width + $pad}]]
    }
  }
  if {$x == $x0 && $y == $y0} {
    dict lappend occupied $row0 [list [expr {$x0 - $pad}] [expr {$x0 + $width + $pad}]]
  }

  dict set places $name [list [expr {$x + $width / 2}] [expr {$y + $row_height / 2}]]
  foreach rail [list $y [expr {$y + $row_height}]] {
    add_source $rail $name [expr {$x + $width / 2}] $amps
  }
  puts $report [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.0f\t%.0f" $name [$master getName] \
                  [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x) / $dbu}] \
                  [expr {double($y) / $dbu}] [expr {$distance / $dbu}] $here $cost]
}
close $report
puts "spread: [llength $moves] of [llength $listed] cells get a new place (moves.tsv)"
if {[llength $moves] == 0} {
  fail "no listed cell has a better free place within the search box"
}

# ---------------------------------------------------------------------
# Slew before the move
# ---------------------------------------------------------------------
# Placement estimates before and after the move are compared, because
# the routed figures of the moved nets exist only after routing.
proc output_slews {insts} {
  set slews [dict create]
  foreach inst $insts {
    set worst 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set pin [get_pins -quiet [[$load getInst] getName]/[[$load getMTerm] getName]]
        if {$pin eq ""} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    dict set slews [$inst getName] $worst
  }
  return $slews
}
set moved_insts [lmap move $moves {lindex $move 0}]
estimate_parasitics -placement
set slews_before [output_slews $moved_insts]

# ---------------------------------------------------------------------
# Move and legalize
# ---------------------------------------------------------------------
# Fill under the new places is removed; every other cell is locked, so
# that detailed placement moves only the listed cells, and is set free
# again afterwards. The pads keep the moved cells from abutting.
global_route -start_incremental

set removed_fill {}
foreach move $moves {
  lassign $move inst x y orient
  set x0 [expr {$x - $pad}]
  set x1 [expr {$x + [[$inst getMaster] getWidth] + $pad}]
  foreach other [$block getInsts] {
    if {![regexp $fill_pattern [[$other getMaster] getName]]} continue
    set box [$other getBBox]
    if {[$box yMin] == $y && [$box xMin] < $x1 && [$box xMax] > $x0} {
      lappend removed_fill [$other getName]
      odb::dbInst_destroy $other
    }
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach move $moves {
  lassign $move inst x y orient
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
}
set_placement_padding -instances [lmap inst $moved_insts {$inst getName}] -left $pad_sites -right $pad_sites
detailed_placement
foreach inst $locked {
  if {[lsearch -exact $moved_insts $inst] < 0} {
    $inst setPlacementStatus PLACED
  }
}

# ---------------------------------------------------------------------
# Resize where the move costs slew
# ---------------------------------------------------------------------
# A buffer whose loads see more than the tree builder's aim after the
# move, and more than before it, takes the next larger tree buffer.
set buffers $::env(CTS_BUFFERS)
set slew_aim [setting SPREAD_SLEW_AIM 48]
estimate_parasitics -placement
set slews_after [output_slews $moved_insts]
set resized {}
foreach inst $moved_insts {
  set name [$inst getName]
  set before [dict get $slews_before $name]
  set after  [dict get $slews_after $name]
  set index [lsearch -exact $buffers [[$inst getMaster] getName]]
  if {$after > $slew_aim && $after > $before + 1.0 && $index >= 0 && $index < [llength $buffers] - 1} {
    set larger [lindex $buffers [expr {$index + 1}]]
    puts [format "spread: %s slew %.1f to %.1f ps, resized to %s" $name $before $after $larger]
    replace_cell $inst $larger
    lappend resized $name
  }
}
if {[llength $resized]} {
  detailed_placement
}
foreach inst $moved_insts {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------------
# Fill and routes of the moved cells
# ---------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set touched [dict create]
foreach inst $moved_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
set listing [open [file join $output rerouted_nets.txt] w]
dict for {name net} $touched {
  puts $listing $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $listing
set clock_nets [llength [lmap net [dict values $touched] {if {[$net getSigType] ne "CLOCK"} continue; set net}]]
puts "spread: [llength $moved_insts] cells moved, [llength $resized] resized, [llength $removed_fill] fill cells removed,\
      [dict size $touched] nets routed again, $clock_nets of them clocks"
set listing [open [file join $output removed_fill.txt] w]
puts $listing [join $removed_fill "\n"]
close $listing
global_route -end_incremental

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
               -top_routing_layer $::env(MAX_ROUTING_LAYER) \
               -output_drc [file join $output route_drc.rpt]

# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
check_placement -verbose
set antenna [file join $output antenna.rpt]
tee -variable text [list check_antennas -report_file $antenna]
if {![regexp {Found (\d+) net violations} $text -> antenna_violations]} {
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

set eco [file join $output $::env(DESIGN_NAME)]
write_db  $eco.odb
write_def $eco.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $eco.v
puts "spread: $unrouted nets without a wire, $antenna_violations antenna violations, $violations rule violations"

# ---------------------------------------------------------------------
# Timing after the move
# ---------------------------------------------------------------------
report_timing_stage spread "clock cells spread, routed and extracted" $eco.spef

if {$unrouted > 0 || $violations > 0 || $antenna_violations > 0} {
  fail "the spread layout has $unrouted unrouted nets, $antenna_violations antenna and $violations rule violations"
}
