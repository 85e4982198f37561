# =====================================================================
# picture.tcl
# Picture of a placed block
# =====================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def [file join $::env(RESULTS_DIR) placed.def]

# The rails hide the cells, so M1 and M2 are left out
save_image -width 2000 \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  [file join $::env(RESULTS_DIR) placed.png]
