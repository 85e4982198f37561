# =====================================================================
# floorplan.tcl
# Outline, macros, keep-outs, spine regions, grid and pins of tfo_top
# =====================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog [file join $::env(RESULTS_DIR) synth.v]
link_design $::env(DESIGN_NAME)
read_constraints

# ---------------------------------------------------------------------
# Outline settings (um)
# ---------------------------------------------------------------------
set core_margin      4.32
set sram_channel     4.32
set west_logic       32.40
set east_logic       27.00
set column_gap       9.72
set spine_height     9.72
set macro_halo       $::env(MACRO_HALO)

# ---------------------------------------------------------------------
# Sizes from the views
# ---------------------------------------------------------------------
set site        [find_site $::env(PLACE_SITE)]
set site_width  [to_um [$site getWidth]]
set row_height  [to_um [$site getHeight]]

set capture_0   [find_macro u_capture_0]
set capture_1   [find_macro u_capture_1]
set reference   [find_macro u_reference]
set surface_0   [find_macro u_surface_0]
set surface_1   [find_macro u_surface_1]
set tiles       [lmap index {0 1 2 3 4 5 6 7} { find_macro u_tile_$index }]

lassign [master_size $capture_0] capture_width capture_height
lassign [master_size $reference] reference_width reference_height
lassign [master_size $surface_0] surface_width surface_height
lassign [master_size [lindex $tiles 0]] tile_width tile_height

# ---------------------------------------------------------------------
# Core and die
# ---------------------------------------------------------------------
# The capture SRAMs set the height. The tile rows and the spine must fit
# in it with a band of at least two rows above and below.
set array_height [expr {2 * $tile_height + $spine_height}]
set core_height  [snap_up [expr {max($capture_height, $array_height + 4 * $row_height)}] $row_height]
set band_height  [snap_down [expr {($core_height - $array_height) / 2}] $row_height]

set west_width   [expr {2 * $capture_width + $reference_width + 2 * $sram_channel}]
set array_width  [expr {4 * $tile_width + 3 * $column_gap}]
set east_width   [expr {2 * $surface_width + $sram_channel}]
set core_width   [snap_up [expr {$west_width + $west_logic + $array_width + $east_logic + $east_width}] $site_width]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $core_margin}]
set die_y1  [expr {$core_y1 + $core_margin}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers

puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, band %.2f um" \
  $die_x1 $die_y1 $core_width $core_height $band_height]

# ---------------------------------------------------------------------
# Tile array
# ---------------------------------------------------------------------
# Upper row R0 and lower row MX, so that every tile's pin edge faces the
# spine channel between the rows. The spine's own rows and the fences
# end on row edges, since the tile height is no whole number of rows.
set lower_y   [expr {$core_y0 + $band_height}]
set lower_top [expr {$lower_y + $tile_height}]
set upper_y   [expr {$lower_top + $spine_height}]
set upper_top [expr {$upper_y + $tile_height}]
set spine_y0  [expr {$core_y0 + [snap_up [expr {$lower_top - $core_y0}] $row_height]}]
set spine_y1  [expr {$core_y0 + [snap_down [expr {$upper_y - $core_y0}] $row_height]}]
set band_y1   [expr {$core_y0 + [snap_down [expr {$upper_top - $core_y0}] $row_height]}]
set spine_mid [expr {($lower_top + $upper_y) / 2}]
set array_x0  [expr {$core_x0 + $west_width + $west_logic}]
set array_x1  [expr {$array_x0 + $array_width}]

for {set column 0} {$column < 4} {incr column} {
  set x [expr {$array_x0 + $column * ($tile_width + $column_gap)}]
  place_macro -macro_name [[lindex $tiles [expr {2 * $column}]] getName] \
    -location [list $x $upper_y] -orientation R0
  place_macro -macro_name [[lindex $tiles [expr {2 * $column + 1}]] getName] \
    -location [list $x $lower_y] -orientation MX
}

# ---------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------
# The macros' pins lie on their left edge, so the west ones are mirrored
# (MY) to face the logic east of them. The smaller macros are centred on
# the spine, where the broadcast starts and the return bus ends.
set x $core_x0
foreach sram [list $capture_0 $capture_1] {
  place_macro -macro_name [$sram getName] -location [list $x $core_y0] -orientation MY
  set x [expr {$x + $capture_width + $sram_channel}]
}
set reference_y [expr {$core_y0 + [snap_down [expr {$spine_mid - $reference_height / 2 - $core_y0}] $row_height]}]
place_macro -macro_name [$reference getName] -location [list $x $reference_y] -orientation MY

set surface_y   [expr {$core_y0 + [snap_down [expr {$spine_mid - $surface_height / 2 - $core_y0}] $row_height]}]
set x [expr {$core_x1 - $surface_width}]
place_macro -macro_name [$surface_1 getName] -location [list $x $surface_y] -orientation R0
set x [expr {$x - $sram_channel - $surface_width}]
place_macro -macro_name [$surface_0 getName] -location [list $x $surface_y] -orientation R0

foreach macro [concat [list $capture_0 $capture_1 $reference $surface_0 $surface_1] $tiles] {
  $macro setPlacementStatus FIRM
}

# ---------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------
# The bands above and below the tile rows, and the gaps between columns,
# take only fill, decap and the grid. Logic there reaches the spine only
# across the tiles. They become a fence of their own once the taps are in.
set bands [list \
  [list $array_x0 $core_y0 $array_x1 $lower_y] \
  [list $array_x0 $band_y1 $array_x1 $core_y1]]
for {set column 0} {$column < 3} {incr column} {
  set x0 [expr {$array_x0 + ($column + 1) * $tile_width + $column * $column_gap}]
  set x1 [expr {$x0 + $column_gap}]
  lappend bands [list $x0 $lower_y $x1 $spine_y0] [list $x0 $spine_y1 $x1 $band_y1]
}

# ---------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------
# The swap makes new instances, so it comes before they join regions.
swap_scan_flops $::env(SCAN_FLOP_CELL) scan_en

# ---------------------------------------------------------------------
# Spine stages
# ---------------------------------------------------------------------
# Each column's spine stage goes into the channel under its own two tiles,
# with the gates that drive only its registers or its tiles' pins. A gate
# left out of every region would be placed outside the channel. The
# region guides global placement only (place.tcl removes it), since
# repair, clock and hold buffers join no group and need the channel too.
for {set column 0} {$column < 4} {incr column} {
  set x0 [expr {$array_x0 + $column * ($tile_width + $column_gap) - $column_gap / 2}]
  set x1 [expr {$x0 + $tile_width + $column_gap}]
  set registers [find_instances "u_spine_$column"]
  if {![llength $registers]} {
    error "floorplan: no instance of u_spine_$column in the netlist"
  }
  set members [with_fan_in $registers [lrange $tiles [expr {2 * $column}] [expr {2 * $column + 1}]]]
  add_region spine_$column [list $x0 $spine_y0 $x1 $spine_y1] $members
  puts "floorplan: spine_$column holds [llength $registers] registers and [llength $members] cells"
}

# ---------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------
# Ingress, clocks, resets and test ports on the west edge, results on the
# east edge. clk enters level with the spine, where its trunk runs.
set west_ports [get_ports {s_axis_* rst_n scan_en scan_in* scan_out* mbist_*}]
set east_ports [get_ports {m_axis_*}]
set_io_pin_constraint -pin_names $west_ports -region left:*
set_io_pin_constraint -pin_names $east_ports -region right:*
set_io_pin_constraint -pin_names [get_ports clk] \
  -region "left:[expr {$spine_mid - $spine_height / 2}]-[expr {$spine_mid + $spine_height / 2}]"
place_pins -hor_layers M6 -ver_layers M5 -exclude top:* -exclude bottom:* -min_distance 4 -min_distance_in_tracks

# ---------------------------------------------------------------------
# Rows and taps
# ---------------------------------------------------------------------
# Rows stop a halo short of every macro, which keeps cells off the SRAM
# pins and the tile edges.
tapcell -distance $::env(TAP_DISTANCE) \
        -tapcell_master $::env(TAP_CELL_NAME) \
        -endcap_master $::env(TAP_CELL_NAME) \
        -halo_width_x $macro_halo -halo_width_y $macro_halo

# The taps in the bands are the fence's only members, so the placer and
# every repair keep logic out.
add_fence bands $bands

# ---------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------
source [file join [file dirname [info script]] pdn.tcl]

run_hook floorplan
save_stage floorplan
