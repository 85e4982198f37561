# =====================================================================
# eco_straps.tcl
# Top supply straps and vias over the tile instances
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

set input  [setting ECO_STRAPS_INPUT [file join $::env(RESULTS_DIR) final $::env(DESIGN_NAME).def]]
set output [setting ECO_STRAPS_OUTPUT [file join $::env(RESULTS_DIR) straps]]
set spots  [setting ECO_STRAPS_SPOTS ""]
# groute stops after the incremental global route, to judge the straps
set stop   [setting ECO_STRAPS_STOP ""]
foreach path [list $input $spots] {
  if {$path eq "" || ![file readable $path]} {
    fail "input '$path' cannot be read"
  }
}
file mkdir $output

# ---------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------
# The routed database embeds the tile's old abstract, so the session is
# built from the LEFs, whose tile abstract carries the new supply pins,
# and the routed DEF.
read_def $input
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers

# The scan enable is left free, as in the routing stage
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set nets  {VDD VSS}

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_tile_* [$inst getName]]} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != 8} {
  fail "expected 8 tile instances, found [llength $tiles]"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_height [$tile_master getHeight]

# ---------------------------------------------------------------------
# Timing before the edit
# ---------------------------------------------------------------------
# Read back from a written SPEF, as the routing stage does
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $output start.spef]
read_spef [file join $output start.spef]
report_stage eco_straps_start "routed, before the straps"

proc corner_slack {label} {
  set lines {}
  lappend lines [format "%-8s setup SS %8.1f ps  TNS %10.1f ps" $label \
    [worst_slack -corner ss -max] [total_negative_slack -corner ss -max]]
  lappend lines [format "%-8s hold  SS %8.1f ps" $label [worst_slack -corner ss -min]]
  lappend lines [format "%-8s hold  FF %8.1f ps  TNS %10.1f ps" $label \
    [worst_slack -corner ff -min] [total_negative_slack -corner ff -min]]
  return $lines
}
set slack_lines [corner_slack before]

# ---------------------------------------------------------------------
# Present grid
# ---------------------------------------------------------------------
# Straps by layer: net, centre line, low end, high end. Vias of the grid
# by lower metal, and every V6 array drawn, by net.
set straps [dict create M7 {} M8 {}]
set grid_vias [dict create]
set v6_boxes [dict create VDD {} VSS {}]
foreach net_name $nets {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} continue
        set lower [[$via getBottomLayer] getName]
        if {$lower eq "M6"} {
          dict lappend v6_boxes $net_name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        dict lappend grid_vias $lower $via
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {[$sbox getWireShapeType] ne "STRIPE"} continue
      if {$layer eq "M7"} {
        dict lappend straps M7 [list $net_name [$sbox xCenter] [$sbox yMin] [$sbox yMax] [$sbox getDX]]
      } elseif {$layer eq "M8"} {
        dict lappend straps M8 [list $net_name [$sbox yCenter] [$sbox xMin] [$sbox xMax] [$sbox getDY]]
      }
    }
  }
}

# The full-crossing arrays that the grid generator drew: M7 strap on a
# tile M6 strap, and M7 strap under an M8 strap
set m7_width [lindex [dict get $straps M7] 0 4]
set m8_width [lindex [dict get $straps M8] 0 4]
proc grid_via {lower width height} {
  global grid_vias
  foreach via [lsort -unique [dict get $grid_vias $lower]] {
    set box [$via getBBox]
    if {[$box getDX] == $width && [$box getDY] == $height} {
      return $via
    }
  }
  fail "the grid has no $lower via of [expr {$width / 1000.0}] by [expr {$height / 1000.0}] um"
}
set tile_m6_width 288
set via67 [grid_via M6 $m7_width $tile_m6_width]
set via78 [grid_via M7 $m7_width $m8_width]
puts "eco straps: V6 array [$via67 getName], V7 array [$via78 getName]"

# A V6 array for a crossing narrower than a strap, from the same rule and
# cut pitch, with as many columns as fit
proc narrow_via67 {width} {
  global block via67
  set params  [$via67 getViaParams]
  set cut     [$params getXCutSize]
  set space   [$params getXCutSpacing]
  set enclose [$params getXTopEnclosure]
  set columns [expr {($width - 2 * $enclose + $space) / ($cut + $space)}]
  if {$columns < 1} {
    return ""
  }
  set name "eco_via6_7_${width}_288_[$params getNumCutRows]_${columns}"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set edge [expr {($width - $columns * $cut - ($columns - 1) * $space) / 2}]
  $params setNumCutCols $columns
  $params setXBottomEnclosure $edge
  $params setXTopEnclosure $edge
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  return $via
}

# ---------------------------------------------------------------------
# Tile supply pins in top coordinates
# ---------------------------------------------------------------------
# Horizontal M6 straps of each instance: net, instance, y centre, x low,
# x high. The tiles stand in R0 and MX only.
set tile_pins {}
foreach inst $tiles {
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    fail "[$inst getName] stands in $orient"
  }
  foreach net_name $nets {
    set mterm [$tile_master findMTerm $net_name]
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M6"} continue
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$orient eq "MX"} {
          set y [expr {$tile_height - $y}]
        }
        if {[$shape getDY] != $tile_m6_width} {
          fail "a $net_name pin strap of the tile is [$shape getDY] nm wide"
        }
        lappend tile_pins [list $net_name [$inst getName] [expr {[$box yMin] + $y}] \
                                [expr {[$box xMin] + [$shape xMin]}] [expr {[$box xMin] + [$shape xMax]}]]
      }
    }
  }
}
puts "eco straps: [llength $tile_pins] tile M6 pin straps over [llength $tiles] instances"

# ---------------------------------------------------------------------
# Regions from the analysis
# ---------------------------------------------------------------------
# One row per region: net, instance and box in top coordinates (um).
# Lines starting with '#' are comments.
set file [open $spots]
set header {}
while {[gets $file line] >= 0} {
  if {[string index $line 0] ne "#"} {
    set header [split $line "\t"]
    break
  }
}
set columns {}
foreach name {net instance x0_um y0_um x1_um y1_um} {
  set index [lsearch -exact $header $name]
  if {$index < 0} {
    fail "$spots has no column $name"
  }
  lappend columns $index
}
set regions {}
while {[gets $file line] >= 0} {
  if {[string index $line 0] eq "#" || [string trim $line] eq ""} continue
  set fields [lmap index $columns {lindex [split $line "\t"] $index}]
  lassign $fields net_name inst_name x0 y0 x1 y1
  if {$net_name ni $nets || [$block findInst $inst_name] eq "NULL"} {
    fail "$spots: region of '$net_name' on '$inst_name' names no supply or instance"
  }
  lappend regions [list $net_name $inst_name {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
}
close $file
if {![llength $regions]} {
  fail "$spots lists no region"
}
puts "eco straps: [llength $regions] regions from $spots"

# ---------------------------------------------------------------------
# New M7 straps
# ---------------------------------------------------------------------
# Present M7 straps alternate VDD and VSS at half the pair pitch. A new
# strap of a net goes midway between a present strap of that net and the
# next present strap east of it, over every region of the net widened by
# the margin. It runs from the M8 strap of its net below the region to
# the one above it, inside the instance, so that it never reaches into
# the spine or the bands.
set margin [expr {round([setting ECO_STRAPS_MARGIN 3.125] * $dbu)}]
set lines [dict create]
foreach strap [dict get $straps M7] {
  dict lappend lines [lindex $strap 0] [lindex $strap 1]
}
set all_m7 [lsort -integer -unique [concat {*}[dict values $lines]]]
set m8_lines [dict create]
foreach strap [dict get $straps M8] {
  dict lappend m8_lines [lindex $strap 0] [lindex $strap 1]
}

set new_m7 {}
foreach region $regions {
  lassign $region net_name inst_name x0 y0 x1 y1
  set box [[$block findInst $inst_name] getBBox]
  set x0 [expr {max($x0 - $margin, [$box xMin])}]
  set x1 [expr {min($x1 + $margin, [$box xMax])}]
  set y0 [expr {max($y0 - $margin, [$box yMin])}]
  set y1 [expr {min($y1 + $margin, [$box yMax])}]
  set half_m8 [expr {$m8_width / 2}]
  set inside [lsort -integer [lmap y [dict get $m8_lines $net_name] {
    if {$y - $half_m8 < [$box yMin] || $y + $half_m8 > [$box yMax]} continue
    set y
  }]]
  if {[llength $inside] < 2} {
    fail "$inst_name has fewer than two $net_name M8 straps over it"
  }
  set low [lindex $inside 0]
  set high [lindex $inside end]
  foreach y $inside {
    if {$y <= $y0} { set low $y }
  }
  foreach y [lreverse $inside] {
    if {$y >= $y1} { set high $y }
  }
  foreach x [dict get $lines $net_name] {
    set index [lsearch -exact $all_m7 $x]
    if {$index + 1 >= [llength $all_m7]} continue
    set centre [expr {($x + [lindex $all_m7 [expr {$index + 1}]]) / 2}]
    set half [expr {$m7_width / 2}]
    if {$centre < $x0 || $centre > $x1} continue
    if {$centre - $half < [$box xMin] || $centre + $half > [$box xMax]} continue
    lappend new_m7 [list $net_name $inst_name $centre [expr {$low - $half_m8}] [expr {$high + $half_m8}]]
  }
}

# Straps of one net on one line are joined
set joined [dict create]
foreach strap $new_m7 {
  lassign $strap net_name inst_name centre low high
  dict lappend joined "$net_name $inst_name $centre" [list $low $high]
}
set new_m7 {}
dict for {key spans} $joined {
  lassign $key net_name inst_name centre
  set spans [lsort -integer -index 0 $spans]
  set current [lindex $spans 0]
  foreach span [lrange $spans 1 end] {
    if {[lindex $span 0] <= [lindex $current 1]} {
      lset current 1 [expr {max([lindex $current 1], [lindex $span 1])}]
    } else {
      lappend new_m7 [list $net_name $inst_name $centre {*}$current]
      set current $span
    }
  }
  lappend new_m7 [list $net_name $inst_name $centre {*}$current]
}

# ---------------------------------------------------------------------
# Vias
# ---------------------------------------------------------------------
# V6 where an M7 strap, present or new, crosses a tile M6 pin strap of
# its net without an array there yet, and V7 where a new strap crosses an
# M8 strap of its net.
proc has_v6 {net_name x y} {
  global v6_boxes
  foreach box [dict get $v6_boxes $net_name] {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set new_vias {}
set missing 0
set narrow 0
set too_narrow 0
set m7_all [concat [lmap strap [dict get $straps M7] {list [lindex $strap 0] [lindex $strap 1] [lindex $strap 2] [lindex $strap 3] 0}] \
                   [lmap strap $new_m7 {list [lindex $strap 0] [lindex $strap 2] [lindex $strap 3] [lindex $strap 4] 1}]]
set half [expr {$m7_width / 2}]
foreach pin $tile_pins {
  lassign $pin net_name inst_name y pin_low pin_high
  foreach strap $m7_all {
    lassign $strap strap_net x strap_low strap_high is_new
    if {$strap_net ne $net_name || $y < $strap_low || $y > $strap_high} continue
    set left  [expr {max($x - $half, $pin_low)}]
    set right [expr {min($x + $half, $pin_high)}]
    if {$right <= $left} continue
    if {!$is_new && [has_v6 $net_name [expr {($left + $right) / 2}] $y]} continue
    if {$right - $left == $m7_width} {
      lappend new_vias [list $net_name $via67 $x $y]
      incr missing [expr {!$is_new}]
      continue
    }
    set via [narrow_via67 [expr {$right - $left}]]
    if {$via eq ""} {
      incr too_narrow
      continue
    }
    lappend new_vias [list $net_name $via [expr {($left + $right) / 2}] $y]
    incr narrow
  }
}
set v7_count 0
foreach strap $new_m7 {
  lassign $strap net_name inst_name x low high
  foreach y [dict get $m8_lines $net_name] {
    if {$y >= $low && $y <= $high} {
      lappend new_vias [list $net_name $via78 $x $y]
      incr v7_count
    }
  }
}
puts [format "eco straps: %d new M7 straps, %d V6 arrays (%d at present straps, %d narrow), %d V7 arrays, %d crossings too narrow for a cut" \
        [llength $new_m7] [expr {[llength $new_vias] - $v7_count}] $missing $narrow $v7_count $too_narrow]

set listing [open [file join $output new_straps.tsv] w]
puts $listing "net\tinstance\tx_um\ty0_um\ty1_um"
foreach strap $new_m7 {
  lassign $strap net_name inst_name x low high
  puts $listing [format "%s\t%s\t%.3f\t%.3f\t%.3f" $net_name $inst_name \
                   [expr {double($x) / $dbu}] [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}
close $listing

# ---------------------------------------------------------------------
# M7 track use
# ---------------------------------------------------------------------
# Areas: the spine between the tile rows, the channels between the tile
# columns (without the spine), and the tiles themselves. The grid's
# share counts the spacing on each side of its shapes.
set tile_boxes [lmap inst $tiles {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set lower_top [tcl::mathfunc::min {*}[lmap box $tile_boxes {lindex $box 3}]]
set upper_low [tcl::mathfunc::max {*}[lmap box $tile_boxes {lindex $box 1}]]
set array_low [tcl::mathfunc::min {*}[lmap box $tile_boxes {lindex $box 0}]]
set array_high [tcl::mathfunc::max {*}[lmap box $tile_boxes {lindex $box 2}]]
set rows_low [tcl::mathfunc::min {*}[lmap box $tile_boxes {lindex $box 1}]]
set rows_high [tcl::mathfunc::max {*}[lmap box $tile_boxes {lindex $box 3}]]
set column_edges [lsort -integer -unique [concat {*}[lmap box $tile_boxes {list [lindex $box 0] [lindex $box 2]}]]]
set areas [dict create spine [list [list $array_low $lower_top $array_high $upper_low]]]
set channels {}
foreach {left right} [lrange $column_edges 1 end-1] {
  lappend channels [list $left $rows_low $right $lower_top] [list $left $upper_low $right $rows_high]
}
dict set areas channels $channels
dict set areas tiles $tile_boxes

proc track_use {label} {
  global block tech areas dbu nets
  set layer [$tech findLayer M7]
  set pitch [$layer getPitch]
  set keep  [expr {2 * [$layer getSpacing]}]
  set lines [list "M7 track use, $label" \
                  [format "  %-9s %12s %8s %8s %8s" area "tracks (um)" grid signal free]]
  dict for {name boxes} $areas {
    set total 0.0
    set grid 0.0
    set signal 0.0
    foreach box $boxes {
      lassign $box ax0 ay0 ax1 ay1
      set total [expr {$total + double($ax1 - $ax0) / $pitch * ($ay1 - $ay0)}]
      foreach net_name $nets {
        foreach swire [[$block findNet $net_name] getSWires] {
          foreach sbox [$swire getWires] {
            set shapes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
            foreach shape $shapes {
              if {[[$shape getTechLayer] getName] ne "M7"} continue
              set y0 [expr {max([$shape yMin], $ay0)}]
              set y1 [expr {min([$shape yMax], $ay1)}]
              set x0 [expr {max([$shape xMin] - $keep / 2, $ax0)}]
              set x1 [expr {min([$shape xMax] + $keep / 2, $ax1)}]
              if {$x0 >= $x1 || $y0 >= $y1} continue
              set grid [expr {$grid + double($x1 - $x0) / $pitch * ($y1 - $y0)}]
            }
          }
        }
      }
      set shape [odb::dbShape]
      set iterator [odb::dbWireShapeItr]
      foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set bbox [$wire getBBox]
        if {[$bbox xMax] < $ax0 || [$bbox xMin] > $ax1 || [$bbox yMax] < $ay0 || [$bbox yMin] > $ay1} continue
        $iterator begin $wire
        while {[$iterator next $shape]} {
          if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} continue
          set x0 [expr {max([$shape xMin], $ax0)}]
          set x1 [expr {min([$shape xMax], $ax1)}]
          set y0 [expr {max([$shape yMin], $ay0)}]
          set y1 [expr {min([$shape yMax], $ay1)}]
          if {$x0 >= $x1 || $y0 >= $y1} continue
          set signal [expr {$signal + max($x1 - $x0, $y1 - $y0)}]
        }
      }
    }
    lappend lines [format "  %-9s %12.0f %7.1f%% %7.1f%% %7.1f%%" $name [expr {$total / $dbu}] \
                     [expr {100.0 * $grid / $total}] [expr {100.0 * $signal / $total}] \
                     [expr {100.0 * ($total - $grid - $signal) / $total}]]
  }
  return [join $lines "\n"]
}

set congestion [file join $output tracks.txt]
set report [open $congestion w]
puts $report [track_use "before"]
flush $report

# ---------------------------------------------------------------------
# Draw the straps and vias
# ---------------------------------------------------------------------
set m7 [$tech findLayer M7]
set added {}
foreach strap $new_m7 {
  lassign $strap net_name inst_name x low high
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  lappend added [odb::dbSBox_create $swire $m7 [expr {$x - $half}] $low [expr {$x + $half}] $high STRIPE]
}
foreach via $new_vias {
  lassign $via net_name via_object x y
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  lappend added [odb::dbSBox_create $swire $via_object $x $y STRIPE]
}

# ---------------------------------------------------------------------
# Signal wires in the way
# ---------------------------------------------------------------------
# Every new shape, widened by its layer's spacing, is binned by 1 um; a
# signal net with a segment or via overlapping one is routed again. Cut
# layers take the spacing of the metal below.
proc spacing_of {name} {
  global tech
  set layer [$tech findLayer $name]
  if {[$layer getType] eq "CUT"} {
    set layer [$layer getLowerLayer]
  }
  return [$layer getSpacing]
}

proc shape_layers {shape} {
  if {![$shape isVia]} {
    return [list [[$shape getTechLayer] getName]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  set layers {}
  foreach box [$via getBoxes] {
    lappend layers [[$box getTechLayer] getName]
  }
  return [lsort -unique $layers]
}

set bin $dbu
set bins [dict create]
set new_shapes {}
foreach strap $new_m7 {
  lassign $strap net_name inst_name x low high
  lappend new_shapes [list M7 [expr {$x - $half}] $low [expr {$x + $half}] $high]
}
foreach via $new_vias {
  lassign $via net_name via_object x y
  foreach box [$via_object getBoxes] {
    lappend new_shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                             [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
}
set reach [list [lindex [dict get $areas tiles] 0 0] [lindex [dict get $areas tiles] 0 1] \
                [lindex [dict get $areas tiles] 0 2] [lindex [dict get $areas tiles] 0 3]]
foreach item $new_shapes {
  lassign $item name x0 y0 x1 y1
  set space [spacing_of $name]
  set grown [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
  lassign $grown gx0 gy0 gx1 gy1
  set reach [list [expr {min([lindex $reach 0], $gx0)}] [expr {min([lindex $reach 1], $gy0)}] \
                  [expr {max([lindex $reach 2], $gx1)}] [expr {max([lindex $reach 3], $gy1)}]]
  for {set i [expr {$gx0 / $bin}]} {$i <= $gx1 / $bin} {incr i} {
    for {set j [expr {$gy0 / $bin}]} {$j <= $gy1 / $bin} {incr j} {
      dict lappend bins "$name $i $j" $grown
    }
  }
}

lassign $reach ax0 ay0 ax1 ay1
set touched {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set box [$wire getBBox]
  if {[$box xMax] < $ax0 || [$box xMin] > $ax1 || [$box yMax] < $ay0 || [$box yMin] > $ay1} continue
  set hit 0
  $iterator begin $wire
  while {!$hit && [$iterator next $shape]} {
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    foreach name [shape_layers $shape] {
      for {set i [expr {$x0 / $bin}]} {!$hit && $i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {!$hit && $j <= $y1 / $bin} {incr j} {
          if {![dict exists $bins "$name $i $j"]} continue
          foreach grown [dict get $bins "$name $i $j"] {
            lassign $grown gx0 gy0 gx1 gy1
            if {$x0 < $gx1 && $x1 > $gx0 && $y0 < $gy1 && $y1 > $gy0} {
              set hit 1
              break
            }
          }
        }
      }
    }
  }
  if {$hit} {
    lappend touched $net
  }
}

set listing [open [file join $output rerouted_nets.txt] w]
foreach net $touched {
  puts $listing [$net getName]
}
close $listing
set clocks [llength [lmap net $touched {if {[$net getSigType] ne "CLOCK"} continue; set net}]]
puts "eco straps: [llength $touched] signal nets in the way of the new shapes are routed again, $clocks of them clocks"

# With no net in the way the routers are left out, because a detailed
# route of a DEF without guides would route every net afresh.
if {[llength $touched]} {
  global_route -start_incremental
  foreach net $touched {
    odb::dbWire_destroy [$net getWire]
  }
  tee -variable groute_text {global_route -end_incremental -verbose}
  puts $report ""
  puts $report "Incremental global route"
  foreach line [split $groute_text "\n"] {
    if {[regexp {GRT-(0053|0096)|overflow|Total} $line]} {
      puts $report "  $line"
    }
  }
  flush $report
}

if {$stop eq "groute"} {
  close $report
  puts "eco straps: stopped after the global route, as asked"
  exit 0
}

# ---------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------
if {[llength $touched]} {
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
                 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
                 -output_drc [file join $output route_drc.rpt]
}
set unrouted [llength [lmap net $touched {if {[$net getWire] ne "NULL"} continue; set net}]]
check_placement -verbose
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

set eco [file join $output $::env(DESIGN_NAME)]
write_db  $eco.odb
write_def $eco.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $eco.v

puts $report ""
puts $report [track_use "after routing"]
close $report
puts "eco straps: $unrouted of the nets routed again have no wire, $violations rule violations, $antennas antenna violations"

# ---------------------------------------------------------------------
# Timing after the edit
# ---------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco.spef
read_spef $eco.spef
report_stage eco_straps "straps over the tiles, routed and extracted"
set slack_lines [concat $slack_lines [corner_slack after]]
set file [open [file join $output slack.txt] w]
puts $file [join $slack_lines "\n"]
close $file
foreach line $slack_lines {
  puts "eco straps: $line"
}

if {$unrouted > 0 || $violations > 0 || $antennas > 0} {
  fail "the layout with the straps has $unrouted unrouted nets, $violations rule violations and $antennas antenna violations"
}
puts "eco straps: done, results in $output"
