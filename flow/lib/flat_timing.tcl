# =====================================================================
# flat_timing.tcl
# Setup and hold across both levels, with the block's netlist and
# parasitics on every instance, for one mode at one corner
# =====================================================================
#
# The top is timed at sign-off through the block's timing views, which
# leave out the paths inside each instance and fold its clock tree into
# arcs. Here both routed netlists are linked into one design, the
# block's extracted parasitics are read onto every instance, and the
# mode's constraints of the top are applied to the whole.
#
# Inputs (environment):
#   FLAT_TOP_NETLIST   routed netlist of the top, the block as a cell
#   FLAT_BLOCK_NETLIST routed netlist of the block
#   FLAT_TOP_SPEF      parasitics of the top for this corner
#   FLAT_BLOCK_SPEF    parasitics of the block for this corner
#   FLAT_BLOCK         module name of the block
#   FLAT_CORNER        SS, TT or FF; the Liberty list is LIB_FILES_<corner>
#   FLAT_MODE          name of the mode
#   FLAT_SDC           the top's constraints of that mode
#   FLAT_MARGIN_PS     slack that setup and hold must reach (default 0)
#
# One corner is loaded a session, so no corner's delays leak into
# another's. Every line of the verdict begins with 'flat timing:' or
# 'FAIL:'; a missing input or an unannotated net fails.

set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL: $text"
}

foreach name {FLAT_TOP_NETLIST FLAT_BLOCK_NETLIST FLAT_TOP_SPEF FLAT_BLOCK_SPEF
              FLAT_BLOCK FLAT_CORNER FLAT_MODE FLAT_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set block  $::env(FLAT_BLOCK)
set margin [expr {[info exists ::env(FLAT_MARGIN_PS)] ? $::env(FLAT_MARGIN_PS) : 0.0}]
set label  "$mode $corner"

foreach name {FLAT_TOP_NETLIST FLAT_BLOCK_NETLIST FLAT_TOP_SPEF FLAT_BLOCK_SPEF FLAT_SDC} {
  if {![file readable $::env($name)]} {
    puts "FAIL: $label: $name $::env($name) cannot be read"
    exit 1
  }
}

# ---------------------------------------------------------------------
# Libraries: the kit's cells and the SRAMs, never the block's own view
# ---------------------------------------------------------------------
set libs {}
foreach lib $::env(LIB_FILES_$corner) {
  if {[string match "*/${block}_*.lib" $lib]} {
    continue
  }
  lappend libs $lib
}
foreach lib $libs {
  read_liberty $lib
}
# Slack in the libraries' time unit, taken to ps
set unit_ps [sta::time_sta_ui 1e-12]

# ---------------------------------------------------------------------
# Netlists and parasitics
# ---------------------------------------------------------------------
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(DESIGN_NAME)

set instances [lsort [lmap cell [get_cells -hierarchical *] {
  expr {[get_property $cell ref_name] eq $block ? [get_full_name $cell] : [continue]}
}]]
if {[llength $instances] == 0} {
  puts "FAIL: $label: no instance of $block in the top"
  exit 1
}

read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances {
  read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}

# Every net with a driver must carry parasitics, those inside the
# instances too.
# An output that drives no load (an adder's unused carry) has no net to
# extract and is not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated -1
set section none
set loaded {}
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {[regexp {Found (\d+) unannotated drivers} $line -> count]} {
    set unannotated $count
    set section unannotated
  } elseif {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    if {$count > 0} {
      fail "$label: $count drivers with part of their net's parasitics missing"
    }
  } elseif {$section eq "partial" && $line ne ""} {
    continue
  } elseif {$section eq "unannotated" && $line ne ""} {
    set pin [get_pins -quiet $line]
    if {$pin eq ""} {
      fail "$label: unannotated driver $line is not a pin of the design"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
      lappend loaded $line
    }
  }
}
if {$unannotated < 0} {
  fail "$label: the parasitic annotation report has no count of unannotated drivers"
} elseif {[llength $loaded] > 0} {
  fail "$label: [llength $loaded] drivers with loads but no parasitics, such as [lindex $loaded 0]"
} else {
  puts "flat timing: $label parasitics on every driven net ($unannotated drivers without a load)"
}

# ---------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------
# Slack, and where the worst paths lie
# ---------------------------------------------------------------------
# A path lies inside an instance when both ends are its pins, crosses
# the boundary when one end is, and is the top's own otherwise.
proc region {path} {
  global instances
  set ends {}
  foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
    set name [get_full_name $end]
    set owner top
    foreach instance $instances {
      if {[string match "$instance/*" $name]} {
        set owner $instance
      }
    }
    lappend ends $owner
  }
  lassign $ends from to
  if {$from eq $to} {
    return [expr {$from eq "top" ? "top" : "inside"}]
  }
  return crossing
}

foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "$label: no $check path was found"
    continue
  }
  set worst [dict create top {} inside {} crossing {}]
  set count 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    incr count
    set where [region $path]
    if {[dict get $worst $where] eq "" || $slack < [lindex [dict get $worst $where] 0]} {
      dict set worst $where [list $slack [get_full_name [get_property $path startpoint]] \
                                         [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$count == 0} {
    fail "$label: no constrained $check path"
    continue
  }
  # The worst of all, by the whole design's own figure
  set wns [expr {$delay eq "max" ? [sta::worst_slack_cmd max] : [sta::worst_slack_cmd min]}]
  set wns_ps [expr {[sta::time_sta_ui $wns] / $unit_ps}]
  foreach where {top inside crossing} {
    set entry [dict get $worst $where]
    if {$entry eq ""} {
      puts [format "flat timing: %s %s %-8s no path among the %d worst endpoints" $label $check $where $count]
      continue
    }
    lassign $entry slack from to
    puts [format "flat timing: %s %s %-8s worst %+.1f ps from %s to %s" $label $check $where \
      [expr {$slack / $unit_ps}] $from $to]
  }
  set line [format "%s %s WNS %+.1f ps against %+.1f ps" $label $check $wns_ps $margin]
  if {$wns_ps < $margin} {
    fail $line
  } else {
    puts "flat timing: $line"
  }
}

if {$failures} {
  puts "flat timing: $label FAIL, $failures failed"
  exit 1
}
puts "flat timing: $label PASS"
