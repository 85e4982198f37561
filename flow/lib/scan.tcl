# =====================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# =====================================================================

# ---------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------
# Every rising-edge flop becomes the scan flop of the same threshold
# voltage. The kit's scan flops have QN only, as the plain ones do, so
# the function is kept and the chains invert.
proc swap_scan_flops {scan_cell enable_port} {
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set count  0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx[0-9]+(_.*)$} $master_name -> suffix]} continue
    set scan_master [$db findMaster $scan_cell$suffix]
    if {$scan_master eq "NULL"} {
      error "no scan flop $scan_cell$suffix for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable
    incr count
  }

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
      error "register [$inst getName] ($master_name) has no scan twin"
    }
  }
  puts "scan: $count flops swapped to $scan_cell"
  return $count
}

# ---------------------------------------------------------------------
# Unread logic
# ---------------------------------------------------------------------
# The RTL ties scan_out low. Once a chain drives the port, the tie cell
# and any buffers behind it read nothing and are removed.
proc remove_unread_drivers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} return

  set inst [[lindex $iterms 0] getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unread_drivers $input
  }
}

# ---------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------
# Flops are cut into equal bands from south to north, one chain each,
# and every band is walked in columns from west to east, up one column
# and down the next. A chain never ends on a flop whose name matches
# tail_exclude, the first stage of a synchronizer.
proc stitch_scan_chains {chains max_length in_port out_port tail_exclude} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      error "flop [$inst getName] is already on a chain"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set total [llength $flops]
  if {$total == 0} {
    error "no scan flops to stitch"
  }
  set length [expr {int(ceil(double($total) / $chains))}]
  if {$length > $max_length} {
    puts "Warning: scan chains of $length flops exceed $max_length"
  }

  set core   [$block getCoreArea]
  set area   [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set column [expr {4.0 * sqrt($area / $total)}]

  set by_height [lsort -real -index 2 $flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $by_height [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

    set walk {}
    set columns {}
    foreach flop $band {
      dict lappend columns [expr {int([lindex $flop 1] / $column)}] $flop
    }
    set upward 1
    foreach key [lsort -integer [dict keys $columns]] {
      set order [expr {$upward ? "-increasing" : "-decreasing"}]
      foreach flop [lsort -real $order -index 2 [dict get $columns $key]] {
        lappend walk [lindex $flop 0]
      }
      set upward [expr {!$upward}]
    }

    if {[string match $tail_exclude [[lindex $walk end] getName]]} {
      set swap [lindex $walk end-1]
      lset walk end-1 [lindex $walk end]
      lset walk end $swap
    }

    set head [$block findBTerm "$in_port\[$chain\]"]
    set tail [$block findBTerm "$out_port\[$chain\]"]
    set net  [$head getNet]
    foreach inst $walk {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        [$inst findITerm QN] connect $net
      }
    }

    set tie_net [$tail getNet]
    $tail connect $net
    remove_unread_drivers $tie_net
    puts "scan: chain $chain has [llength $walk] flops"
  }
}
