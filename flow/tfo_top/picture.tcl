# =====================================================================
# picture.tcl
# Layout picture of a placed tfo_top
# =====================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def [file join $::env(RESULTS_DIR) placed.def]

# The rails and the grid would hide the cells.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$hidden \
  [file join $::env(RESULTS_DIR) placed.png]
