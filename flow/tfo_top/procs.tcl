# =====================================================================
# procs.tcl
# Queries and geometry procedures of the top-level scripts
# =====================================================================

proc to_um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc to_dbu {um} {
  expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} { return $site }
  }
  error "no site $name in the loaded LEFs"
}

# The one block instance whose flat name is the prefix itself or starts
# with the prefix and a hierarchy separator.
proc find_macro {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp "^[string map {. \\.} $prefix](\$|\[./\])" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro under $prefix, found [llength $found]"
  }
  return [lindex $found 0]
}

proc master_size {inst} {
  set master [$inst getMaster]
  list [to_um [$master getWidth]] [to_um [$master getHeight]]
}

# Standard cells of one RTL instance, found by their flat names.
proc find_instances {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[regexp "^[string map {. \\.} $prefix]\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Flat synthesis keeps the names of registers only. A gate that feeds
# nothing but the given cells or the anchors (macros whose pins the
# members serve), directly or through other such gates, belongs with them.
proc with_fan_in {members {anchors {}}} {
  set inside {}
  foreach inst [concat $members $anchors] {
    dict set inside [$inst getName] $inst
  }
  set grown 1
  while {$grown} {
    set grown 0
    set candidates {}
    foreach inst [dict values $inside] {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
          if {![$driver isOutputSignal]} continue
          set cell [$driver getInst]
          set master [[$cell getMaster] getName]
          if {[dict exists $inside [$cell getName]]} continue
          if {[[$cell getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} $master]} continue
          dict set candidates [$cell getName] $cell
        }
      }
    }
    foreach cell [dict values $candidates] {
      if {[feeds_only $cell $inside]} {
        dict set inside [$cell getName] $cell
        set grown 1
      }
    }
  }
  foreach inst $anchors {
    dict unset inside [$inst getName]
  }
  return [dict values $inside]
}

proc feeds_only {cell inside} {
  foreach iterm [$cell getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return 0 }
    foreach load [$net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} continue
      if {![dict exists $inside [[$load getInst] getName]]} { return 0 }
    }
  }
  return 1
}

# A region that guided placement is lifted, its group with it.
proc remove_region {name} {
  set region [[ord::get_db_block] findRegion $name]
  if {$region eq "NULL"} return
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

proc add_region {name box members} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box { to_dbu $value }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  return $region
}

# An exclusive region over the boxes, holding the fixed cells already in it.
proc add_fence {name boxes} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set group  [odb::dbGroup_create $region $name]
  set dbu_boxes {}
  foreach box $boxes {
    lassign [lmap value $box { to_dbu $value }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    lappend dbu_boxes [list $x0 $y0 $x1 $y1]
  }
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach box $dbu_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        $group addInst $inst
        break
      }
    }
  }
  return $region
}
