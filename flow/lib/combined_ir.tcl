# =====================================================================
# combined_ir.tcl
# Static drop of one supply net over both levels' grids together
# =====================================================================
#
# Reads the flat layout that flat_grid.py writes (the top with every
# block instance's own rails, vias and straps in place), puts each
# cell's power on it, feeds the net at the bump points, and writes the
# voltage at every cell's supply pin.
#
# Inputs (environment):
#   IR_DIR       folder with flat.def and power.tcl; results go there
#   IR_NET       VDD or VSS
#   IR_VOLTS     supply voltage
#   IR_SOURCES   the net's feed points, a line each: x, y, size (um), volts
#   IR_RC_FILE   the kit's per-micron layer and via resistances
#   TECH_LEF, SC_LEF, LIB_FILES_TT
#
# Sheet resistance is the kit's resistance per micron times the layer's
# default width; a via's is the kit's per cut. Layers that the kit gives
# no figure for (M8, M9 and V9 here) take that of the nearest layer
# below, as the sign-off command's drop check does for M8 and M9.

foreach name {IR_DIR IR_NET IR_VOLTS IR_SOURCES IR_RC_FILE TECH_LEF SC_LEF LIB_FILES_TT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set dir $::env(IR_DIR)
set net_name $::env(IR_NET)
foreach path [list $dir/flat.def $dir/power.tcl $::env(IR_SOURCES) $::env(IR_RC_FILE)] {
  if {![file readable $path]} {
    puts "FAIL: $path cannot be read"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES_TT) {
  read_liberty $lib
}
read_def $dir/flat.def

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ---------------------------------------------------------------------
# Resistances
# ---------------------------------------------------------------------
set per_micron [dict create]
set rc [open $::env(IR_RC_FILE)]
foreach line [split [read $rc] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> kind layer value]} {
    dict set per_micron $layer $value
  }
}
close $rc

set dbu [$tech getDbUnitsPerMicron]
set previous_routing ""
set previous_cut ""
set table {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  set type [$layer getType]
  if {$type eq "ROUTING"} {
    if {[dict exists $per_micron $name]} {
      # kohm per micron times the width in microns, in ohms a square
      set sheet [expr {1000.0 * [dict get $per_micron $name] * [$layer getWidth] / double($dbu)}]
      set note ""
    } elseif {$previous_routing ne ""} {
      set sheet $previous_routing
      set note " (from the layer below)"
    } else {
      puts "FAIL: no resistance for $name"
      exit 1
    }
    $layer setResistance $sheet
    set previous_routing $sheet
    lappend table [format "%s %.3f ohm/sq%s" $name $sheet $note]
  } elseif {$type eq "CUT"} {
    if {[dict exists $per_micron $name]} {
      set cut [expr {1000.0 * [dict get $per_micron $name]}]
      set note ""
    } elseif {$previous_cut ne ""} {
      set cut $previous_cut
      set note " (from the via below)"
    } else {
      # V0 joins no supply wiring
      continue
    }
    $layer setResistance $cut
    set previous_cut $cut
    lappend table [format "%s %.2f ohm/cut%s" $name $cut $note]
  }
}
puts "combined ir: resistances [join $table {, }]"

# ---------------------------------------------------------------------
# Voltages and power
# ---------------------------------------------------------------------
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER  { set_pdnsim_net_voltage -net [$net getName] -voltage $::env(IR_VOLTS) }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}
source $dir/power.tcl

# ---------------------------------------------------------------------
# Analysis
# ---------------------------------------------------------------------
analyze_power_grid -net $net_name -vsrc $::env(IR_SOURCES) \
  -voltage_file $dir/$net_name.voltage.csv -error_file $dir/$net_name.errors.txt
puts "combined ir: $net_name solved"
