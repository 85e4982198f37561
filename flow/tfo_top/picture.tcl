# =====================================================================
# picture.tcl
# Layout picture of a placed or routed tfo_top
# =====================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}

# The placed picture shows the cells, with every metal hidden. The routed
# one shows the signal layers, with the wide M8 and M9 straps hidden.
if {[info exists ::env(PICTURE_STAGE)] && $::env(PICTURE_STAGE) eq "final"} {
  read_def [file join $::env(RESULTS_DIR) final $::env(DESIGN_NAME).def]
  set hidden_layers {M8 M9 V8}
  set picture final.png
} else {
  read_def [file join $::env(RESULTS_DIR) placed.def]
  set hidden_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
  set picture placed.png
}

set hidden {}
foreach layer $hidden_layers {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$hidden [file join $::env(RESULTS_DIR) $picture]
