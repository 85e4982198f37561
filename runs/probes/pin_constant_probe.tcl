# =====================================================================
# pin_constant_probe.tcl
# Probe of the 'tool:' row on pin-constant timing, for release 1.0
# =====================================================================
#
# Times the final tile at SS from the parasitics of its whole sign-off
# run, first with its pins free and then under one set of the top's pin
# constants (set_case_analysis on the tile's ports), and reports the
# worst setup path and two named paths of the rotators' frequency
# product. Run it once in the sign-off timer's program (OpenROAD) and
# once in the router's, with the same inputs, and compare the figures:
#
#   PROBE_RUN   the whole sign-off run of the tile (parasitics/SS.spef,
#               and layout/final.odb when PROBE_ODB is not given)
#   PROBE_ODB   the database to read (the router reads its own)
#   PROBE_SET   free, or PORT=VALUE,... with a bus as a number, bit 0 first
#   PROBE_SDC   the tile's constraints (default constraints/tfo_tile.func.sdc)
#
# The records of the probe are runs/release_1_0.rst, section 8, and
# runs/grade_closure.rst for the 1.2 GHz grade, whose tile has no path
# from param_sel_q into frequency, so a named path that is missing is
# left out with a line that says so.

set run $::env(PROBE_RUN)
set odb [expr {[info exists ::env(PROBE_ODB)] ? $::env(PROBE_ODB) : "$run/layout/final.odb"}]
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
if {[info exists ::env(PLATFORM_DIR)]} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
}
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                  OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                  SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
read_db $odb
read_spef $run/parasitics/SS.spef
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(PROBE_SDC)] ? $::env(PROBE_SDC) : "constraints/tfo_tile.func.sdc"}]
set_propagated_clock [all_clocks]
puts "probe: pins free"
report_worst_slack -max -digits 2

if {$::env(PROBE_SET) ne "free"} {
  foreach item [split $::env(PROBE_SET) ,] {
    lassign [split $item =] port value
    if {[llength [get_ports -quiet "${port}\[0\]"]]} {
      for {set bit 0} {[llength [get_ports -quiet "${port}\[$bit\]"]]} {incr bit} {
        set_case_analysis [expr {($value >> $bit) & 1}] [get_ports "${port}\[$bit\]"]
      }
    } else {
      set_case_analysis $value [get_ports $port]
    }
  }
}
puts "probe: set $::env(PROBE_SET)"
report_worst_slack -max -digits 2
report_checks -path_delay max -digits 2 -fields {input_pins}
foreach {from to} {
  {tile_id_q[1]$_DFF_P_/CLK}   {g_rotator[1].u_rotator.frequency[13]$_DFFE_PP_/D}
  {param_sel_q[1]$_DFF_P_/CLK} {g_rotator[0].u_rotator.frequency[15]$_DFFE_PP_/D}
} {
  set start [get_pins -quiet $from]
  set end   [get_pins -quiet $to]
  if {![llength $start] || ![llength $end]} {
    puts "probe: no path from $from to $to in this tile"
    continue
  }
  report_checks -path_delay max -digits 2 -from $start -to $end
}
