# =====================================================================
# picture.tcl
# Picture of a placed or routed block
# =====================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}

# The placed picture leaves out the rails, which hide the cells. The
# routed one shows every layer of the block.
if {[info exists ::env(PICTURE_STAGE)] && $::env(PICTURE_STAGE) eq "final"} {
  read_def [file join $::env(RESULTS_DIR) final $::env(DESIGN_NAME).def]
  save_image -width 1200 [file join $::env(RESULTS_DIR) final.png]
} else {
  read_def [file join $::env(RESULTS_DIR) placed.def]
  save_image -width 2000 \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    [file join $::env(RESULTS_DIR) placed.png]
}
