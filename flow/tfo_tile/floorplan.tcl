# =====================================================================
# floorplan.tcl
# Outline, rows, taps, scan flops, grid and pins of tfo_tile
# =====================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog [file join $::env(RESULTS_DIR) synth.v]
link_design $::env(DESIGN_NAME)
read_constraints

# ---------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set netlist_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set core_area [expr {$netlist_area * $::env(SCAN_AREA_FACTOR) * $::env(TREE_AREA_FACTOR)
                     / ($::env(CORE_UTILIZATION) / 100.0)}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

# Rows come in pairs, so that a mirrored copy keeps its rails in step, and
# the width steps by eight sites, a whole number of M5 tracks too.
set height_goal [expr {sqrt($core_area * $::env(CORE_ASPECT_RATIO))}]
set rows        [expr {2 * int(ceil($height_goal / $row_height / 2.0))}]
set core_height [expr {$rows * $row_height}]
set width_step  [expr {8 * $site_width}]
set core_width  [expr {$width_step * ceil($core_area / $core_height / $width_step)}]

set margin [expr {$::env(CORE_MARGIN)}]
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers

puts [format "outline: netlist %d cells, %.1f um2, core %.3f x %.3f um (%d rows), die %.3f x %.3f um" \
        [llength [$block getInsts]] $netlist_area $core_width $core_height $rows $die_width $die_height]

# ---------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------
tapcell -distance $::env(TAP_DISTANCE) \
        -tapcell_master $::env(TAP_CELL_NAME) \
        -endcap_master $::env(TAP_CELL_NAME)

# ---------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------
swap_scan_flops $::env(SCAN_FLOP_CELL) scan_en

# ---------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------
# M5 and M6 straps take a twentieth and an eighth of their layers, so
# that straps can be added over hot spots later without a new grid.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# ---------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------
place_ordered_pins $::env(PIN_ORDER_FILE) $::env(PIN_EDGE) $::env(PIN_LAYER) $::env(PIN_SPAN)

run_hook floorplan
save_stage floorplan
