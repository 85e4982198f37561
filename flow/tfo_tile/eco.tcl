# =====================================================================
# eco.tcl
# Scripted timing and slew repair on the routed tfo_tile
# =====================================================================

set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]

read_db [file join $::env(RESULTS_DIR) final $::env(DESIGN_NAME).odb]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]

# ---------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------
# Sign-off's own extraction is taken for each corner it has left, so
# that the repair sees the paths that sign-off failed. A file older than
# the final DEF belongs to an earlier layout and is passed over, and the
# layout is then extracted here.
set final_def [file join $::env(RESULTS_DIR) final $::env(DESIGN_NAME).def]
set spef_files {}
foreach corner $corners {
  set spef [file join $::env(ECO_SPEF_DIR) [string toupper $corner].spef]
  if {[file exists $spef] && [file mtime $spef] > [file mtime $final_def]} {
    dict set spef_files $corner $spef
  }
}
if {[dict size $spef_files] == [llength $corners]} {
  dict for {corner spef} $spef_files {
    puts "eco: parasitics of $corner from $spef"
    read_spef -corner $corner $spef
  }
} else {
  puts "eco: no current sign-off parasitics, the layout is extracted"
  set spef [report_file eco_start.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}
report_stage eco_start "routed, before repair"

# ---------------------------------------------------------------------
# Cells before repair
# ---------------------------------------------------------------------
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

remove_fillers
set before [cell_places $block]

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------
# Each repair runs only where its margin is missed, so that a layout
# that passes comes out of this stage unchanged.
global_route -start_incremental
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
if {[worst_slack -max] < $::env(SETUP_MARGIN)} {
  repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)
}
if {[worst_slack -min] < $::env(HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}

# Only new and resized cells may move, so the rest are locked while the
# placement is legalized and then released.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $name
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------------
# Wires of touched nets
# ---------------------------------------------------------------------
set after [cell_places $block]
set touched {}
dict for {name place} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $place} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
set removed 0
dict for {name place} $before {
  if {![dict exists $after $name]} {
    incr removed
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "eco: %d cells new or resized, %d removed, %d nets to route again" \
        [llength $changed] $removed [dict size $touched]]

global_route -end_incremental

# ---------------------------------------------------------------------
# Route and fill
# ---------------------------------------------------------------------
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
               -top_routing_layer $::env(MAX_ROUTING_LAYER) \
               -output_drc [report_file eco_drc.rpt]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file [report_file eco_antenna.rpt]

set eco [file join $::env(RESULTS_DIR) eco $::env(DESIGN_NAME)]
write_db  $eco.odb
write_def $eco.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $eco.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco.spef
read_spef $eco.spef
report_stage eco "after repair"
