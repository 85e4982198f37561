# =====================================================================
# setup.tcl
# Layout session set-up of tfo_tile
# =====================================================================

set flow_lib [file normalize [file join [file dirname [info script]] .. lib]]
foreach part {setup pins scan report pin_constants} {
  source [file join $flow_lib $part.tcl]
}

# A stage that times several corners names them before sourcing this file
if {![info exists corners]} {
  set corners {}
}
read_libraries $corners
