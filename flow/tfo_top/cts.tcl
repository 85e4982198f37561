# =====================================================================
# cts.tcl
# Clock trunk, tap trees, repair and legal placement of tfo_top
# =====================================================================

set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]

# ---------------------------------------------------------------------
# Cells and nets of the hand-built tree
# ---------------------------------------------------------------------
proc add_clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set cell  [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master in the loaded LEFs"
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A new buffer at (x, y) that takes the net and drives a new net, which
# is returned. The net's name differs from the buffer's, since a netlist
# reader may not take one name for both.
proc drive_on {net name master x y} {
  set inst [add_clock_buffer $name $master $x $y]
  [$inst findITerm A] connect $net
  set out [add_clock_net ${name}_net]
  [$inst findITerm Y] connect $out
  return $out
}

# Buffers along a horizontal run from x_from to x_to, no wire longer
# than the hop. The net at x_to is returned.
proc run_trunk {net name master x_from x_to y hop} {
  set length [expr {abs($x_to - $x_from)}]
  set steps  [expr {int(ceil($length / $hop - 1e-6))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set x   [expr {$x_from + ($x_to - $x_from) * $step / double($steps)}]
    set net [drive_on $net ${name}_$step $master $x $y]
  }
  return $net
}

proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# ---------------------------------------------------------------------
# Latency
# ---------------------------------------------------------------------
# Mean, least and largest arrival of the rising clock edge at the clock
# pins of the named instances, with the tree's propagated delays.
proc clock_arrivals {instances pin_name} {
  set total 0.0
  set least 1e9
  set most  -1e9
  foreach name $instances {
    set arrival [get_property [get_pins $name/$pin_name] arrival_max_rise]
    set total   [expr {$total + $arrival}]
    set least   [expr {min($least, $arrival)}]
    set most    [expr {max($most, $arrival)}]
  }
  list [expr {$total / max(1, [llength $instances])}] $least $most
}

# ---------------------------------------------------------------------
# Placed design
# ---------------------------------------------------------------------
read_stage placed
read_constraints
set_layers

# The platform prices clock wires at 51 ohm/um, nearly three times what
# the trunk and tap trees see on the layers they route on.
proc set_clock_wires {} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}
set_clock_wires

set block [ord::get_db_block]

# ---------------------------------------------------------------------
# Places from the floorplan
# ---------------------------------------------------------------------
set tiles     [lmap index {0 1 2 3 4 5 6 7} { find_macro u_tile_$index }]
set west_rams [lmap name {u_capture_0 u_capture_1 u_reference} { find_macro $name }]
set east_rams [lmap name {u_surface_0 u_surface_1} { find_macro $name }]
set halo      $::env(MACRO_HALO)

set array_x0  [to_um [[[lindex $tiles 0] getBBox] xMin]]
set array_x1  [to_um [[[lindex $tiles 7] getBBox] xMax]]
set spine_y   [expr {([to_um [[[lindex $tiles 1] getBBox] yMax]] + [to_um [[[lindex $tiles 0] getBBox] yMin]]) / 2}]
set row       [to_um [[find_site $::env(PLACE_SITE)] getHeight]]

set west_edge [tcl::mathfunc::max {*}[lmap ram $west_rams { to_um [[$ram getBBox] xMax] }]]
set east_edge [tcl::mathfunc::min {*}[lmap ram $east_rams { to_um [[$ram getBBox] xMin] }]]

# Each column's tap stands at the middle of its tiles, the west and east
# taps at the middle of their logic.
set tap_x [dict create west [expr {($west_edge + $halo + $array_x0) / 2}]]
for {set column 0} {$column < 4} {incr column} {
  set bbox [[lindex $tiles [expr {2 * $column}]] getBBox]
  dict set tap_x col$column [to_um [$bbox xCenter]]
}
dict set tap_x east [expr {($array_x1 + $east_edge - $halo) / 2}]

# A sink belongs to the column whose tiles and half gaps hold it.
proc tap_of {x} {
  global array_x0 array_x1 tiles
  if {$x < $array_x0} { return west }
  if {$x > $array_x1} { return east }
  for {set column 0} {$column < 4} {incr column} {
    if {$x <= [to_um [[[lindex $tiles [expr {2 * $column + 1}]] getBBox] xMax]] + 5} {
      return col$column
    }
  }
  return col3
}

# ---------------------------------------------------------------------
# Sinks of clk by tap
# ---------------------------------------------------------------------
# The SRAM clock pins leave the net here and join the register tree once
# it stands, since the tree builder would give the SRAMs and the tiles one
# macro tree of their own.
set clk_net     [[$block findBTerm clk] getNet]
set sink_pins   [dict create]
set registers   [dict create]
set sram_pins   {}
foreach iterm [$clk_net getITerms] {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne [[[lindex $tiles 0] getMaster] getName]} {
    lappend sram_pins $iterm
    $iterm disconnect
    continue
  }
  set tap [tap_of [to_um [[$inst getBBox] xCenter]]]
  dict lappend sink_pins $tap $iterm
  if {![$master isBlock]} {
    dict lappend registers $tap [$inst getName]
  }
}

# ---------------------------------------------------------------------
# Feed and trunk
# ---------------------------------------------------------------------
# clk enters level with the spine across the west SRAMs, whose channels
# hold the first buffers, so that the port's wire stays short enough for
# the slew limit. The feed then runs along the spine to the middle of the
# array, and the trunk branches there both ways. Taps that mirror each
# other about the middle see the same wire.
set trunk_cell $::env(TRUNK_BUFFER)
set hop        $::env(TRUNK_HOP)
set port_y     [to_um [[[$block findBTerm clk] getBBox] yCenter]]

set ram_boxes [lsort -real -index 0 [lmap ram $west_rams {
  list [to_um [[$ram getBBox] xMin]] [to_um [[$ram getBBox] xMax]]
}]]
# The first of them is the small pad buffer, whose input loads the port's
# wire least.
set net   $clk_net
set index 0
set cell  $::env(PAD_BUFFER)
foreach left [lrange $ram_boxes 0 end-1] right [lrange $ram_boxes 1 end] {
  set gap_x [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
  set net   [drive_on $net clk_feed_[incr index] $cell $gap_x $port_y]
  set cell  $trunk_cell
}
set entry_x [expr {$west_edge + $halo + 2}]
set net     [drive_on $net clk_feed_[incr index] $trunk_cell $entry_x $spine_y]

set centre_x [expr {([dict get $tap_x col1] + [dict get $tap_x col2]) / 2}]
set centre   [run_trunk $net clk_feed_spine $trunk_cell $entry_x $centre_x $spine_y $hop]

# ---------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------
# Each tap is one buffer on the trunk whose net is the root of that tap's
# tree: the column's two tile clock pins and its spine stage, or the west
# or east logic.
set tap_nets {}
set tap_buffers [dict create]
foreach {side stations} {west {col1 col0 west} east {col2 col3 east}} {
  set net $centre
  set x   $centre_x
  foreach tap $stations {
    set next [dict get $tap_x $tap]
    set net  [run_trunk $net clk_trunk_$tap $trunk_cell $x $next $spine_y $hop]
    set x    $next
    set root [drive_on $net clk_tap_$tap $trunk_cell $x [expr {$spine_y + $row}]]
    move_sinks [dict get $sink_pins $tap] $root
    dict set tap_buffers $tap clk_tap_$tap
    lappend tap_nets [$root getName]
  }
}

detailed_placement

# ---------------------------------------------------------------------
# Tap trees
# ---------------------------------------------------------------------
# The tree builder balances each column's registers against its tiles'
# insertion delay, from their Liberty view. s_axis_aclk gets a plain tree.
set aclk_net [[[$block findBTerm s_axis_aclk] getNet] getName]
set_cts_config -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
               -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
clock_tree_synthesis -clk_nets [concat $tap_nets $aclk_net] \
                     -root_buf $::env(CTS_ROOT_BUFFER) \
                     -buf_list $::env(CTS_BUFFERS) \
                     {*}$::env(CTS_ARGS)
run_hook cts

# ---------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------
# Each SRAM clock pin (25 fF) gets a buffer of its own, fed from the net
# that feeds the nearest leaf buffer of its tap's register tree, so that
# it is clocked with the registers around it. The buffer stands halfway,
# which keeps the edges at both of its pins under the limit. No two SRAMs share
# a leaf, since the extra input load slows that net's edge.
proc register_leaves {root} {
  set leaves {}
  set front  [list [[ord::get_db_block] findNet $root]]
  while {[llength $front]} {
    set net    [lindex $front 0]
    set front  [lrange $front 1 end]
    set driver ""
    set sinks  0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        incr sinks
      } elseif {![[$inst getMaster] isBlock]} {
        lappend front [[$inst findITerm Y] getNet]
      }
    }
    if {$sinks > 0} {
      lappend leaves $driver
    }
  }
  return $leaves
}

set used_leaves {}
foreach iterm $sram_pins {
  set ram    [$iterm getInst]
  set pin    [$iterm getBBox]
  set pin_x  [to_um [$pin xCenter]]
  set pin_y  [to_um [$pin yCenter]]
  set best   ""
  set reach  1e9
  foreach leaf [register_leaves clk_tap_[tap_of $pin_x]_net] {
    if {[$leaf getName] in $used_leaves} continue
    set box      [$leaf getBBox]
    set distance [expr {abs([to_um [$box xCenter]] - $pin_x) + abs([to_um [$box yCenter]] - $pin_y)}]
    if {$distance < $reach} {
      set best  $leaf
      set reach $distance
    }
  }
  lappend used_leaves [$best getName]
  set feed   [[$best findITerm A] getNet]
  set box    [$best getBBox]
  set name   clk_ram_[string map {. _} [$ram getName]]
  set x      [expr {([to_um [$box xCenter]] + $pin_x) / 2}]
  set y      [expr {([to_um [$box yCenter]] + $pin_y) / 2}]
  set net    [drive_on $feed $name $::env(RAM_CLOCK_BUFFER) $x $y]
  $iterm connect $net
  puts [format "cts: %s clocked beside %s, %.1f um away" [$ram getName] [$best getName] $reach]
}
detailed_placement

# ---------------------------------------------------------------------
# Latency between taps
# ---------------------------------------------------------------------
# The tap trees differ in depth, and the trunk reaches the outer taps
# later. Buffers ahead of the earlier taps bring every tap's registers to
# the latest mean arrival of the first measurement. That target stays
# fixed, and the delay of one pad is measured on the first round, so that
# later rounds only correct the rounding.
proc tap_means {registers} {
  estimate_parasitics -placement
  set means [dict create]
  dict for {tap names} $registers {
    dict set means $tap [lindex [clock_arrivals $names CLK] 0]
  }
  return $means
}

proc add_pads {tap_input tap count} {
  global pad_total
  set box [[$tap_input getInst] getBBox]
  for {set step 0} {$step < $count} {incr step} {
    set name clk_pad_${tap}_[incr pad_total]
    set net  [drive_on [$tap_input getNet] $name $::env(PAD_BUFFER) [to_um [$box xMin]] [to_um [$box yMin]]]
    $tap_input disconnect
    $tap_input connect $net
  }
}

set_propagated_clock [all_clocks]
set pad_total 0
set pad_delay 25.0
set means     [tap_means $registers]
set target    [tcl::mathfunc::max {*}[dict values $means]]
for {set round 1} {$round <= 3} {incr round} {
  set added [dict create]
  dict for {tap mean} $means {
    set count [expr {int(round(($target - $mean) / $pad_delay))}]
    if {$count <= 0} continue
    add_pads [[$block findInst [dict get $tap_buffers $tap]] findITerm A] $tap $count
    dict set added $tap $count
  }
  puts [format "cts: round %d, target %.1f ps, pad %.1f ps, %s" $round $target $pad_delay \
    [join [lmap {tap mean} $means { format "%s %.1f" $tap $mean }] ", "]]
  if {[dict size $added] == 0} break

  detailed_placement
  set before $means
  set means  [tap_means $registers]
  set gained 0.0
  dict for {tap count} $added {
    set gained [expr {$gained + ([dict get $means $tap] - [dict get $before $tap]) / $count}]
  }
  set pad_delay [expr {$gained / [dict size $added]}]
}

# The hand-built cells stay as they are through repair.
foreach inst [$block getInsts] {
  if {[regexp {^clk_(feed|trunk|tap|pad|ram)_} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# ---------------------------------------------------------------------
# Tree report
# ---------------------------------------------------------------------
estimate_parasitics -placement
set report [open [report_file cts_taps.txt] w]
puts $report "Clock taps of clk at SS, arrivals in ps"
puts $report [format "  %-6s %8s %8s %8s %8s %8s" tap sinks input mean least largest]
foreach tap {west col0 col1 col2 col3 east} {
  set names [dict get $registers $tap]
  lassign [clock_arrivals $names CLK] mean least most
  set input [get_property [get_pins [dict get $tap_buffers $tap]/A] arrival_max_rise]
  puts $report [format "  %-6s %8d %8.1f %8.1f %8.1f %8.1f" $tap [llength $names] $input $mean $least $most]
}
puts $report ""
puts $report "Tile clock pins"
foreach tile $tiles {
  set pin [get_pins [$tile getName]/clk]
  puts $report [format "  %-8s %8.1f ps, slew %5.1f ps" [$tile getName] \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}
puts $report ""
puts $report "SRAM clock pins"
foreach iterm $sram_pins {
  set name [[$iterm getInst] getName]
  set pin  [get_pins $name/clk]
  puts $report [format "  %-22s %8.1f ps, slew %5.1f ps" $name \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}
close $report
report_clock_skew > [report_file cts_skew.txt]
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
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > [report_file cts_skew.txt]
report_stage cts "clock tree and repair"
save_stage cts
