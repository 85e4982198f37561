# =====================================================================
# setup.tcl
# Layout session set-up of tfo_top
# =====================================================================

set flow_lib [file normalize [file join [file dirname [info script]] .. lib]]
foreach part {setup scan report} {
  source [file join $flow_lib $part.tcl]
}
foreach part {procs scan_domains} {
  source [file join [file dirname [info script]] $part.tcl]
}

# A stage that times several corners names them before sourcing this file
if {![info exists corners]} {
  set corners {}
}
read_libraries $corners
