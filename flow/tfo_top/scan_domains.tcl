# =====================================================================
# scan_domains.tcl
# Scan chains of the top's own flops, one clock domain each
# =====================================================================

# ---------------------------------------------------------------------
# Clock domain of a flop
# ---------------------------------------------------------------------
# The clock net is followed back through buffers, inverters and clock
# gates to the port that drives it.
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} { return "" }
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# ---------------------------------------------------------------------
# Walk
# ---------------------------------------------------------------------
# A chain starts and ends near the west edge, where its ports are. It
# runs east through the lower half of its band and comes back through the
# upper half, taking its columns up one and down the next.
proc serpentine {flops column_width eastward} {
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {int([lindex $flop 1] / $column_width)}] $flop
  }
  set keys [lsort -integer [dict keys $columns]]
  if {!$eastward} { set keys [lreverse $keys] }
  set walk {}
  set upward 1
  foreach key $keys {
    set order [expr {$upward ? "-increasing" : "-decreasing"}]
    foreach flop [lsort -real $order -index 2 [dict get $columns $key]] {
      lappend walk [lindex $flop 0]
    }
    set upward [expr {!$upward}]
  }
  return $walk
}

# ---------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------
# Each word of domains names a clock port and the chains of its flops,
# as clk:24-26 or s_axis_aclk:27. The flops of a domain are cut into
# equal bands from south to north, one chain each.
proc stitch_domain_chains {domains max_length in_port out_port tail_exclude} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set by_port {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      error "flop [$inst getName] is already on a chain"
    }
    lassign [$inst getLocation] x y
    dict lappend by_port [clock_port_of $inst] \
      [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  set core   [$block getCoreArea]
  set area   [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set known  {}
  foreach domain $domains {
    lassign [split $domain :] port range
    lassign [split $range -] first last
    if {$last eq ""} { set last $first }
    lappend known $port
    if {![dict exists $by_port $port]} {
      error "no scan flop is clocked from $port"
    }
    set flops  [dict get $by_port $port]
    set chains [expr {$last - $first + 1}]
    set length [expr {int(ceil(double([llength $flops]) / $chains))}]
    if {$length > $max_length} {
      error "chains of $port hold $length flops, over $max_length"
    }
    set column [expr {4.0 * sqrt($area / [llength $flops])}]

    set by_height [lsort -real -index 2 $flops]
    for {set chain $first} {$chain <= $last} {incr chain} {
      set offset [expr {($chain - $first) * $length}]
      set band   [lrange $by_height $offset [expr {$offset + $length - 1}]]
      set half   [expr {[llength $band] / 2}]
      set walk   [concat [serpentine [lrange $band 0 [expr {$half - 1}]] $column 1] \
                         [serpentine [lrange $band $half end] $column 0]]

      # The last flop that may end a chain moves to the end, since the
      # first stages of synchronizers can stand side by side.
      set tail [expr {[llength $walk] - 1}]
      while {$tail >= 0 && [string match $tail_exclude [[lindex $walk $tail] getName]]} {
        incr tail -1
      }
      if {$tail < 0} {
        error "chain $chain has no flop that may end it"
      }
      set walk [concat [lreplace $walk $tail $tail] [list [lindex $walk $tail]]]

      set net [[$block findBTerm "$in_port\[$chain\]"] getNet]
      foreach inst $walk {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_[$inst getName]"]
          [$inst findITerm QN] connect $net
        }
      }
      set out     [$block findBTerm "$out_port\[$chain\]"]
      set tie_net [$out getNet]
      $out connect $net
      remove_unread_drivers $tie_net
      puts "scan: chain $chain on $port has [llength $walk] flops"
    }
  }

  foreach port [dict keys $by_port] {
    if {$port ni $known} {
      error "[llength [dict get $by_port $port]] scan flops are clocked from '$port', which has no chain"
    }
  }
}
