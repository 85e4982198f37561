# =====================================================================
# pins.tcl
# Signal pins along one edge in a written order
# =====================================================================

# ---------------------------------------------------------------------
# Order file
# ---------------------------------------------------------------------
# Each line holds a port and its width, and buses run from bit 0 up.
proc read_pin_order {path} {
  set names {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line port width
    if {$width == 1} {
      lappend names $port
    } else {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$port\[$bit\]"
      }
    }
  }
  close $file
  return $names
}

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------
# Pins are spread evenly over the middle share (span) of a south or
# north edge, west to east, each on a track of the layer.
proc place_ordered_pins {order_path edge layer_name span} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set layer [$tech findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set names [read_pin_order $order_path]

  foreach bterm [$block getBTerms] {
    set sig [$bterm getSigType]
    if {$sig eq "POWER" || $sig eq "GROUND"} continue
    if {[$bterm getName] ni $names} {
      error "port [$bterm getName] is missing from $order_path"
    }
  }
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "$order_path names $name, which the design lacks"
    }
  }

  set width  [expr {double([$die dx]) / $dbu}]
  set start  [expr {[$die xMin] / double($dbu) + $width * (1.0 - $span) / 2.0}]
  set pitch  [expr {$width * $span / [llength $names]}]
  set tracks [$grid getGridX]
  set track_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
  set track_start [expr {[lindex $tracks 0] / double($dbu)}]

  set depth  [expr {8 * $track_pitch}]
  set wide   [expr {[$layer getWidth] / double($dbu)}]
  if {$edge eq "bottom"} {
    set y [expr {[$die yMin] / double($dbu) + $depth / 2.0}]
  } else {
    set y [expr {[$die yMax] / double($dbu) - $depth / 2.0}]
  }

  set index 0
  foreach name $names {
    set x [expr {$start + ($index + 0.5) * $pitch}]
    set x [expr {$track_start + round(($x - $track_start) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] \
              -pin_size [list $wide $depth]
    incr index
  }
  puts "pins: [llength $names] on the $edge edge, $layer_name, pitch [format %.3f $pitch] um"
}
