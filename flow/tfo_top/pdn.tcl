# =====================================================================
# pdn.tcl
# Power grid of tfo_top, rails to M9
# =====================================================================

# ---------------------------------------------------------------------
# Strap settings (um)
# ---------------------------------------------------------------------
# Every layer from M7 up repeats a VDD and VSS pair each eighth of the
# 50 um bump pitch, so that every bump column sees the same straps. The
# deck caps M8 and M9 at 2 um and keeps wide straps 1 um apart, so each
# net takes a third of those layers, the most that the rules allow.
set pair_pitch      6.25
set m5_width        0.12
set m5_pitch        2.16
set m6_width        0.288
set m6_pitch        4.32
set m7_width        0.544
set wide_width      2.0
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# ---------------------------------------------------------------------
# Nets
# ---------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------
# Offsets
# ---------------------------------------------------------------------
# The bump array is centred on the die, so a VDD and VSS pair of M9 is
# centred on the die's middle and, by the pitch, under every bump column.
set block    [ord::get_db_block]
set die      [$block getDieArea]
set core     [$block getCoreArea]
set die_mid  [expr {([to_um [$die xMin]] + [to_um [$die xMax]]) / 2}]
set core_x0  [to_um [$core xMin]]
set gap      [expr {$pair_pitch / 2 - $wide_width}]

# pdngen takes the offset to the first strap's centre line.
proc pair_offset {centre origin pitch} {
  set first [expr {$centre - $pitch / 4 - $origin}]
  expr {$first - floor($first / $pitch) * $pitch}
}

set pair_offset [pair_offset $die_mid $core_x0 $pair_pitch]

# ---------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 1.5
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 1.504
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $pair_pitch -offset $pair_offset \
  -spacing [expr {$pair_pitch / 2 - $m7_width}]
add_pdn_stripe -grid core -layer M8 -width $wide_width -pitch $pair_pitch -offset $pair_offset \
  -spacing $gap -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $wide_width -pitch $pair_pitch -offset $pair_offset \
  -spacing $gap -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own V6 arrays break the deck's cut spacing, and its V8 arrays
# do not stream clean, so both take a cut pitch of their own.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ---------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------
# The SRAM supply pins are M4 stripes, crossed by M5 straps over each
# macro and joined to the core M6 straps above.
set sram_cells [lsort -unique [lmap prefix {u_capture_0 u_reference} {
  [[find_macro $prefix] getMaster] getName
}]]
define_pdn_grid -macro -cells $sram_cells -name sram -voltage_domains CORE -halo 0.54
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# ---------------------------------------------------------------------
# Tile grid
# ---------------------------------------------------------------------
# The tiles' supply pins are M6 straps over their whole area. The core
# M7 straps cross them and need only vias here.
set tile_cell [[[find_macro u_tile_0] getMaster] getName]
define_pdn_grid -macro -cells $tile_cell -name tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen
