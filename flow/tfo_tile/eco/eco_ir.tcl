# =====================================================================
# eco_ir.tcl
# Supply straps over the IR hot spots of tfo_tile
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

set input  [setting ECO_IR_INPUT [file join $::env(RESULTS_DIR) final $::env(DESIGN_NAME).odb]]
set output [setting ECO_IR_OUTPUT [file join $::env(RESULTS_DIR) eco_ir]]
# One or more hot-spot tables, whose spots are joined
set spot_files [setting ECO_IR_SPOTS ""]
if {[llength $spot_files] == 0} {
  fail "no hot-spot table is given"
}
foreach path [concat [list $input] $spot_files] {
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
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set nets  {VDD VSS}

# ---------------------------------------------------------------------
# Timing before the edit
# ---------------------------------------------------------------------
# Both reports read back a written SPEF, as the routing stage does. The
# extraction alone read 40 ps more setup slack than that and sign-off.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $output start.spef]
read_spef [file join $output start.spef]
report_stage eco_ir_start "routed, before the straps"
report_clock_skew > [report_file eco_ir_start_skew.txt]

# ---------------------------------------------------------------------
# Hot-spot regions in the tile's own coordinates
# ---------------------------------------------------------------------
# Every instance contributes its spots, since one set of straps serves
# all eight. Spots closer than the merge distance become one region.
# Lines starting with '#' are comments.
set boxes {}
foreach spots $spot_files {
  set file [open $spots]
  set header {}
  while {[gets $file line] >= 0} {
    if {[string index $line 0] ne "#"} {
      set header [split $line "\t"]
      break
    }
  }
  set columns {}
  foreach name {local_x0_um local_y0_um local_x1_um local_y1_um} {
    set index [lsearch -exact $header $name]
    if {$index < 0} {
      fail "$spots has no column $name"
    }
    lappend columns $index
  }
  set count 0
  while {[gets $file line] >= 0} {
    if {[string index $line 0] eq "#" || [string trim $line] eq ""} continue
    set fields [split $line "\t"]
    set box {}
    foreach index $columns {
      set value [lindex $fields $index]
      if {$value eq ""} break
      if {![string is double -strict $value]} {
        fail "$spots: '$value' is not a number"
      }
      lappend box [expr {round($value * $dbu)}]
    }
    if {[llength $box] == 4} {
      lappend boxes $box
      incr count
    }
  }
  close $file
  puts "eco ir: $count hot spots inside the tile from $spots"
}
if {[llength $boxes] == 0} {
  fail "the hot-spot tables list no spot inside the tile"
}

set merge  [expr {round([setting ECO_IR_MERGE 2.7] * $dbu)}]
set margin [expr {round([setting ECO_IR_MARGIN 2.7] * $dbu)}]
set merged 1
while {$merged} {
  set merged 0
  set count [llength $boxes]
  for {set i 0} {$i < $count && !$merged} {incr i} {
    lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] bx0 by0 bx1 by1
      if {$ax1 + $merge >= $bx0 && $bx1 + $merge >= $ax0 && $ay1 + $merge >= $by0 && $by1 + $merge >= $ay0} {
        set union [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] \
                        [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
        set boxes [lreplace [lreplace $boxes $j $j] $i $i $union]
        set merged 1
        break
      }
    }
  }
}
set regions {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  lappend regions [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
set area [lindex $regions 0]
foreach region $regions {
  set area [list [expr {min([lindex $area 0], [lindex $region 0])}] [expr {min([lindex $area 1], [lindex $region 1])}] \
                 [expr {max([lindex $area 2], [lindex $region 2])}] [expr {max([lindex $area 3], [lindex $region 3])}]]
}
# A region widened past the die edge would count tracks outside the tile
set die [$block getDieArea]
set area [list [expr {max([lindex $area 0], [$die xMin])}] [expr {max([lindex $area 1], [$die yMin])}] \
               [expr {min([lindex $area 2], [$die xMax])}] [expr {min([lindex $area 3], [$die yMax])}]]
puts [format "eco ir: %d hot-spot regions, strap area (%.2f %.2f) (%.2f %.2f) um" [llength $regions] \
        {*}[lmap value $area {expr {double($value) / $dbu}}]]

# ---------------------------------------------------------------------
# Present grid
# ---------------------------------------------------------------------
# Straps: net, centre line, extent and width, by layer. Rails: M2
# followpins by net. Vias: the grid's own, by their lower metal.
set straps [dict create M5 {} M6 {}]
set rails {}
set grid_vias [dict create]
foreach net_name $nets {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        dict set grid_vias [[$via getBottomLayer] getName] $via
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      set kind [$sbox getWireShapeType]
      if {$layer eq "M5" && $kind eq "STRIPE"} {
        dict lappend straps M5 [list $net_name [$sbox xCenter] [$sbox yMin] [$sbox yMax] [$sbox getDX]]
      } elseif {$layer eq "M6" && $kind eq "STRIPE"} {
        dict lappend straps M6 [list $net_name [$sbox yCenter] [$sbox xMin] [$sbox xMax] [$sbox getDY]]
      } elseif {$layer eq "M2" && $kind eq "FOLLOWPIN"} {
        lappend rails [list $net_name [$sbox yCenter] [$sbox xMin] [$sbox xMax]]
      }
    }
  }
}
foreach layer {M5 M6} {
  if {[llength [dict get $straps $layer]] < 4} {
    fail "the grid has too few $layer straps to take a pitch from"
  }
}
foreach layer {M2 M3 M4 M5} {
  if {![dict exists $grid_vias $layer]} {
    fail "the grid has no via from $layer up"
  }
}

# ---------------------------------------------------------------------
# Clock wires
# ---------------------------------------------------------------------
# With ECO_IR_KEEP_CLOCKS=1 the tree keeps its routes, so that the
# tile's insertion delay, which the top's tree is balanced against,
# cannot move. A new via that would touch a clock wire is then left out,
# and a new strap is cut around one. By default clock nets in the way
# are routed again like the others. Shapes are binned by layer, 1 um a
# bin.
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
set clock_bins [dict create]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set keep_clocks [setting ECO_IR_KEEP_CLOCKS 0]
foreach net [$block getNets] {
  if {!$keep_clocks || [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    foreach name [shape_layers $shape] {
      lassign $box x0 y0 x1 y1
      for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
          dict lappend clock_bins "$name $i $j" $box
        }
      }
    }
  }
}

# Clock boxes within a layer's spacing of a rectangle
proc clock_near {name x0 y0 x1 y1} {
  global clock_bins bin
  set space [spacing_of $name]
  set x0 [expr {$x0 - $space}]
  set y0 [expr {$y0 - $space}]
  set x1 [expr {$x1 + $space}]
  set y1 [expr {$y1 + $space}]
  set found {}
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      if {![dict exists $clock_bins "$name $i $j"]} continue
      foreach box [dict get $clock_bins "$name $i $j"] {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
          lappend found $box
        }
      }
    }
  }
  return [lsort -unique $found]
}

# ---------------------------------------------------------------------
# New straps
# ---------------------------------------------------------------------
# A new strap runs half a pitch from each present one of its net, over
# the regions, and ends on the nearest present cross strap of its net
# beyond them.
proc merge_intervals {intervals} {
  set result {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {[llength $result] && $low <= [lindex $result end 1]} {
      lset result end 1 [expr {max($high, [lindex $result end 1])}]
    } else {
      lappend result [list $low $high]
    }
  }
  return $result
}

# A strap beyond the outermost present one is kept while it lies inside
# the core, because the rails past that strap are fed from one side only
# and the east edge of the tile has 5 um of them.
set cross {M5 M6 M6 M5}
set core [$block getCoreArea]
set bounds [dict create M5 [list [$core xMin] [$core xMax]] M6 [list [$core yMin] [$core yMax]]]
set pitches [dict create]
set segments [dict create]
foreach layer {M5 M6} {
  foreach net_name $nets {
    set lines [lsort -integer -unique [lmap strap [dict get $straps $layer] {
      if {[lindex $strap 0] ne $net_name} continue
      lindex $strap 1
    }]]
    set pitch [expr {[lindex $lines 1] - [lindex $lines 0]}]
    dict set pitches $layer $pitch
    set width [lindex [lsearch -inline -index 0 [dict get $straps $layer] $net_name] 4]
    set ends [lsort -integer -unique [lmap strap [dict get $straps [dict get $cross $layer]] {
      if {[lindex $strap 0] ne $net_name} continue
      lindex $strap 1
    }]]
    set half [expr {[lindex [dict get $straps [dict get $cross $layer]] 0 4] / 2}]
    set clear [expr {$width / 2 + [spacing_of $layer]}]
    lassign [dict get $bounds $layer] core_low core_high
    foreach region $regions {
      lassign $region x0 y0 x1 y1
      if {$layer eq "M5"} {
        set across [list $x0 $x1]
        set along  [list $y0 $y1]
      } else {
        set across [list $y0 $y1]
        set along  [list $x0 $x1]
      }
      set low  [lindex $ends 0]
      set high [lindex $ends end]
      foreach end $ends {
        if {$end <= [lindex $along 0]} { set low $end }
      }
      foreach end [lreverse $ends] {
        if {$end >= [lindex $along 1]} { set high $end }
      }
      foreach line $lines {
        set centre [expr {$line + $pitch / 2}]
        if {$centre < [lindex $across 0] || $centre > [lindex $across 1]} continue
        if {$centre - $clear < $core_low || $centre + $clear > $core_high} continue
        dict lappend segments "$layer $net_name $centre $width" [list [expr {$low - $half}] [expr {$high + $half}]]
      }
    }
  }
}

# Shapes to draw: rectangles and vias, each with its net
set new_rects {}
set new_vias  {}
set placed_vias [dict create]
set via56 [dict get $grid_vias M5]
set stack [lmap layer {M2 M3 M4} {dict get $grid_vias $layer}]
# Where two vias of a stack meet on a metal in a cross, the grid fills
# their common metal out to a rectangle (DRCFILL), as pdngen does under
# the present straps, because the layer takes rectangles only.
set stack_fills {}
foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
  set shared [[$lower getTopLayer] getName]
  set boxes {}
  foreach via [list $lower $upper] {
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getName] eq $shared} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lassign [lindex $boxes 0] ax0 ay0 ax1 ay1
  lassign [lindex $boxes 1] bx0 by0 bx1 by1
  set inside_a [expr {$ax0 <= $bx0 && $ay0 <= $by0 && $ax1 >= $bx1 && $ay1 >= $by1}]
  set inside_b [expr {$bx0 <= $ax0 && $by0 <= $ay0 && $bx1 >= $ax1 && $by1 >= $ay1}]
  if {!$inside_a && !$inside_b} {
    lappend stack_fills [list $shared [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] \
                                      [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
  }
}

proc clear_of_clock {via x y} {
  foreach box [$via getBoxes] {
    set name [[$box getTechLayer] getName]
    if {[llength [clock_near $name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                   [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]} {
      return 0
    }
  }
  return 1
}

set clock_skips 0
proc add_via {net_name via x y} {
  global new_vias placed_vias clock_skips
  set key "$net_name [$via getName] $x $y"
  if {[dict exists $placed_vias $key]} return
  if {![clear_of_clock $via $x $y]} {
    incr clock_skips
    return
  }
  dict set placed_vias $key 1
  lappend new_vias [list $net_name $via $x $y]
}

set new_lines [dict create M5 {} M6 {}]
set strap_cuts 0
dict for {key intervals} $segments {
  lassign $key layer net_name centre width
  set half [expr {$width / 2}]
  set pieces {}
  foreach interval [merge_intervals $intervals] {
    lassign $interval low high
    if {$layer eq "M5"} {
      set boxes [clock_near M5 [expr {$centre - $half}] $low [expr {$centre + $half}] $high]
      set cuts [lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]
    } else {
      set boxes [clock_near M6 $low [expr {$centre - $half}] $high [expr {$centre + $half}]]
      set cuts [lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]
    }
    set space [spacing_of $layer]
    foreach cut [merge_intervals $cuts] {
      incr strap_cuts
      lassign $cut cut_low cut_high
      if {$cut_low - $space > $low} {
        lappend pieces [list $low [expr {$cut_low - $space}]]
      }
      set low [expr {$cut_high + $space}]
    }
    if {$high > $low} {
      lappend pieces [list $low $high]
    }
  }
  foreach piece $pieces {
    lassign $piece low high
    # A piece shorter than a pitch of the cross straps is dropped
    if {$high - $low < [dict get $pitches [dict get $cross $layer]]} continue
    if {$layer eq "M5"} {
      lappend new_rects [list $net_name M5 [expr {$centre - $half}] $low [expr {$centre + $half}] $high STRIPE]
    } else {
      lappend new_rects [list $net_name M6 $low [expr {$centre - $half}] $high [expr {$centre + $half}] STRIPE]
    }
    dict lappend new_lines $layer [list $net_name $centre $low $high]
  }
}

# Vias where a new strap crosses a strap or rail of its net
set all_m6 [concat [lmap strap [dict get $straps M6] {lrange $strap 0 3}] [dict get $new_lines M6]]
set all_m5 [concat [lmap strap [dict get $straps M5] {lrange $strap 0 3}] [dict get $new_lines M5]]
foreach line [dict get $new_lines M5] {
  lassign $line net_name x low high
  foreach strap $all_m6 {
    lassign $strap strap_net y strap_low strap_high
    if {$strap_net eq $net_name && $y >= $low && $y <= $high && $x >= $strap_low && $x <= $strap_high} {
      add_via $net_name $via56 $x $y
    }
  }
  foreach rail $rails {
    lassign $rail rail_net y rail_low rail_high
    if {$rail_net eq $net_name && $y >= $low && $y <= $high && $x >= $rail_low && $x <= $rail_high} {
      set clear 1
      foreach via $stack {
        set clear [expr {$clear && [clear_of_clock $via $x $y]}]
      }
      if {!$clear} {
        incr clock_skips
        continue
      }
      foreach via $stack {
        add_via $net_name $via $x $y
      }
      foreach fill $stack_fills {
        lassign $fill layer x0 y0 x1 y1
        lappend new_rects [list $net_name $layer [expr {$x + $x0}] [expr {$y + $y0}] \
                                [expr {$x + $x1}] [expr {$y + $y1}] DRCFILL]
      }
    }
  }
}
foreach line [dict get $new_lines M6] {
  lassign $line net_name y low high
  foreach strap $all_m5 {
    lassign $strap strap_net x strap_low strap_high
    if {$strap_net eq $net_name && $x >= $low && $x <= $high && $y >= $strap_low && $y <= $strap_high} {
      add_via $net_name $via56 $x $y
    }
  }
}
puts [format "eco ir: %d M5 and %d M6 strap pieces, %d vias, %d strap cuts and %d vias left out for clock wires" \
        [llength [dict get $new_lines M5]] [llength [dict get $new_lines M6]] [llength $new_vias] $strap_cuts $clock_skips]

# ---------------------------------------------------------------------
# Track use in the strap area
# ---------------------------------------------------------------------
# Track length on each routing layer of the area, and the shares that
# the grid and the signal wires take. The grid's share counts the
# spacing on each side of its shapes.
proc track_use {label} {
  global block tech area dbu nets
  lassign $area ax0 ay0 ax1 ay1
  set use [dict create]
  foreach name {M2 M3 M4 M5 M6} {
    set layer [$tech findLayer $name]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set tracks [expr {double($ay1 - $ay0) / [$layer getPitch]}]
      set total  [expr {$tracks * ($ax1 - $ax0)}]
    } else {
      set tracks [expr {double($ax1 - $ax0) / [$layer getPitch]}]
      set total  [expr {$tracks * ($ay1 - $ay0)}]
    }
    dict set use $name [list $total 0.0 0.0]
  }

  foreach net_name $nets {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        set shapes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
        foreach shape $shapes {
          set name [[$shape getTechLayer] getName]
          if {![dict exists $use $name]} continue
          set x0 [expr {max([$shape xMin], $ax0)}]
          set x1 [expr {min([$shape xMax], $ax1)}]
          set y0 [expr {max([$shape yMin], $ay0)}]
          set y1 [expr {min([$shape yMax], $ay1)}]
          if {$x0 >= $x1 || $y0 >= $y1} continue
          set layer [$tech findLayer $name]
          set keep [expr {2 * [$layer getSpacing] + [$layer getWidth]}]
          if {[$layer getDirection] eq "HORIZONTAL"} {
            set blocked [expr {double([$shape yMax] - [$shape yMin] + $keep) / [$layer getPitch] * ($x1 - $x0)}]
          } else {
            set blocked [expr {double([$shape xMax] - [$shape xMin] + $keep) / [$layer getPitch] * ($y1 - $y0)}]
          }
          set figures [dict get $use $name]
          lset figures 1 [expr {[lindex $figures 1] + $blocked}]
          dict set use $name $figures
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
    set box [$wire getBBox]
    if {[$box xMax] < $ax0 || [$box xMin] > $ax1 || [$box yMax] < $ay0 || [$box yMin] > $ay1} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} continue
      set name [[$shape getTechLayer] getName]
      if {![dict exists $use $name]} continue
      set x0 [expr {max([$shape xMin], $ax0)}]
      set x1 [expr {min([$shape xMax], $ax1)}]
      set y0 [expr {max([$shape yMin], $ay0)}]
      set y1 [expr {min([$shape yMax], $ay1)}]
      if {$x0 >= $x1 || $y0 >= $y1} continue
      set length [expr {max($x1 - $x0, $y1 - $y0)}]
      set figures [dict get $use $name]
      lset figures 2 [expr {[lindex $figures 2] + $length}]
      dict set use $name $figures
    }
  }

  set lines [list "Track use in the strap area, $label" \
                  [format "  %-6s %12s %8s %8s %8s" layer "tracks (um)" grid signal free]]
  dict for {name figures} $use {
    lassign $figures total grid signal
    lappend lines [format "  %-6s %12.0f %7.1f%% %7.1f%% %7.1f%%" $name [expr {$total / $dbu}] \
                     [expr {100.0 * $grid / $total}] [expr {100.0 * $signal / $total}] \
                     [expr {100.0 * ($total - $grid - $signal) / $total}]]
  }
  return [join $lines "\n"]
}

# The global router's view: every net is routed afresh from its pins on
# the grid as it stands, and the guides in the strap area are summed.
proc route_demand {label} {
  global block tech area dbu
  lassign $area ax0 ay0 ax1 ay1
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  tee -variable text {global_route -verbose -allow_congestion}
  set demand [dict create M2 0.0 M3 0.0 M4 0.0 M5 0.0 M6 0.0]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach guide [$net getGuides] {
      set name [[$guide getLayer] getName]
      if {![dict exists $demand $name]} continue
      set box [$guide getBox]
      set x0 [expr {max([$box xMin], $ax0)}]
      set x1 [expr {min([$box xMax], $ax1)}]
      set y0 [expr {max([$box yMin], $ay0)}]
      set y1 [expr {min([$box yMax], $ay1)}]
      if {$x0 >= $x1 || $y0 >= $y1} continue
      if {[[$tech findLayer $name] getDirection] eq "HORIZONTAL"} {
        dict set demand $name [expr {[dict get $demand $name] + $x1 - $x0}]
      } else {
        dict set demand $name [expr {[dict get $demand $name] + $y1 - $y0}]
      }
    }
  }

  set lines [list "Global route of every net, $label"]
  set keep 0
  foreach line [split $text "\n"] {
    if {[regexp {GRT-(0053|0096)} $line]} {
      set keep 1
    }
    if {$keep && [string trim $line] eq ""} {
      set keep 0
    } elseif {$keep} {
      lappend lines "  $line"
    }
  }
  lappend lines "Global-route guide length in the strap area, $label"
  dict for {name length} $demand {
    lappend lines [format "  %-6s %10.0f um" $name [expr {$length / $dbu}]]
  }
  return [join $lines "\n"]
}

set congestion [file join $output congestion.txt]
set report [open $congestion w]
puts $report [format "Strap area (%.2f %.2f) (%.2f %.2f) um, %d regions" \
                {*}[lmap value $area {expr {double($value) / $dbu}}] [llength $regions]]
puts $report [track_use "before"]
flush $report

# ---------------------------------------------------------------------
# Draw the straps and vias
# ---------------------------------------------------------------------
set added {}
foreach rect $new_rects {
  lassign $rect net_name layer x0 y0 x1 y1 shape
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  lappend added [odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 $shape]
}
foreach via $new_vias {
  lassign $via net_name via_object x y
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  lappend added [odb::dbSBox_create $swire $via_object $x $y STRIPE]
}

# The new M6 straps are supply pins too, on the pin of their net that
# holds the grid's M6 straps, so that the abstract carries them and the
# top can drop its vias onto them.
set pin_boxes 0
foreach rect $new_rects {
  lassign $rect net_name layer x0 y0 x1 y1 shape
  if {$layer ne "M6" || $shape ne "STRIPE"} continue
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    fail "the tile has no supply pin $net_name"
  }
  set pin ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        set pin $bpin
      }
    }
  }
  if {$pin eq ""} {
    fail "the supply pin $net_name has no M6 shape"
  }
  odb::dbBox_create $pin [$tech findLayer M6] $x0 $y0 $x1 $y1
  incr pin_boxes
}
puts "eco ir: $pin_boxes new M6 straps added to the supply pins"

# ---------------------------------------------------------------------
# Signal wires in the way
# ---------------------------------------------------------------------
# Every new shape, widened by its layer's spacing, is binned; a signal
# net with a segment or via in a bin and overlapping the shape is
# routed again. Cut layers take the spacing of the metal below.
set bins [dict create]
set new_shapes {}
foreach rect $new_rects {
  lappend new_shapes [lrange $rect 1 5]
}
foreach via $new_vias {
  lassign $via net_name via_object x y
  foreach box [$via_object getBoxes] {
    lappend new_shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                             [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
}
foreach item $new_shapes {
  lassign $item name x0 y0 x1 y1
  set space [spacing_of $name]
  set grown [list $name [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
  for {set i [expr {($x0 - $space) / $bin}]} {$i <= ($x1 + $space) / $bin} {incr i} {
    for {set j [expr {($y0 - $space) / $bin}]} {$j <= ($y1 + $space) / $bin} {incr j} {
      dict lappend bins "$name $i $j" $grown
    }
  }
}

lassign $area ax0 ay0 ax1 ay1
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
    set layers [shape_layers $shape]
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    foreach name $layers {
      for {set i [expr {$x0 / $bin}]} {!$hit && $i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {!$hit && $j <= $y1 / $bin} {incr j} {
          if {![dict exists $bins "$name $i $j"]} continue
          foreach grown [dict get $bins "$name $i $j"] {
            lassign $grown - gx0 gy0 gx1 gy1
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
global_route -start_incremental
foreach net $touched {
  puts $listing [$net getName]
  odb::dbWire_destroy [$net getWire]
}
close $listing
set clocks [llength [lmap net $touched {if {[$net getSigType] ne "CLOCK"} continue; set net}]]
puts "eco ir: [llength $touched] signal nets in the way of the straps are routed again, $clocks of them clocks"

global_route -end_incremental

# ---------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
               -top_routing_layer $::env(MAX_ROUTING_LAYER) \
               -output_drc [file join $output route_drc.rpt]
set unrouted [llength [lmap net $touched {if {[$net getWire] ne "NULL"} continue; set net}]]
check_placement -verbose
check_antennas -report_file [file join $output antenna.rpt]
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
flush $report
puts "eco ir: $unrouted of the nets routed again have no wire, $violations rule violations"

# ---------------------------------------------------------------------
# Timing after the edit
# ---------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco.spef
read_spef $eco.spef
report_stage eco_ir "straps over the hot spots, routed and extracted"
report_clock_skew > [report_file eco_ir_skew.txt]

# ---------------------------------------------------------------------
# Congestion by the global router
# ---------------------------------------------------------------------
# Every signal wire is stripped here, once the results are written, and
# the whole tile is routed globally with the straps and then without
# them.
puts $report ""
puts $report [route_demand "with the straps"]
foreach sbox $added {
  odb::dbSBox_destroy $sbox
}
puts $report ""
puts $report [route_demand "without the straps"]
close $report
puts "eco ir: track use and global routes in $congestion"

if {$unrouted > 0 || $violations > 0} {
  fail "the layout with the straps has $unrouted unrouted nets and $violations rule violations"
}
