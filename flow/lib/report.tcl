# =====================================================================
# report.tcl
# Timing, area and cell reports of a stage
# =====================================================================

# ---------------------------------------------------------------------
# Cells and area
# ---------------------------------------------------------------------
# Fill and decap are left out of the cell count and the utilisation.
proc cell_figures {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set figures [dict create cells 0 area 0.0 flops 0 taps 0 buffers 0]
  foreach flavour {L R SL} {
    dict set figures vt_$flavour 0
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set figures area [expr {[dict get $figures area] + $area}]
    if {[string match TAPCELL* $name]} {
      dict incr figures taps
      continue
    }
    dict incr figures cells
    if {[regexp {_75t_(L|R|SL)$} $name -> flavour]} {
      dict incr figures vt_$flavour
    }
    if {[string match SDF* $name] || [string match DFF* $name]} {
      dict incr figures flops
    }
    if {[regexp {^(BUF|HB)} $name]} {
      dict incr figures buffers
    }
  }

  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  dict set figures core_area $core_area
  dict set figures utilisation [expr {100.0 * [dict get $figures area] / $core_area}]
  return $figures
}

# ---------------------------------------------------------------------
# Stage report
# ---------------------------------------------------------------------
proc report_stage {stage {title ""}} {
  if {$title eq ""} {
    set title $stage
  }
  set figures [cell_figures]
  set cells   [dict get $figures cells]

  set file [open [report_file ${stage}_summary.txt] w]
  puts $file "Slack, $title"
  puts $file [format "  setup WNS      %10.1f ps" [worst_slack -max]]
  puts $file [format "  setup TNS      %10.1f ps" [total_negative_slack -max]]
  puts $file [format "  hold WNS       %10.1f ps" [worst_slack -min]]
  puts $file [format "  hold TNS       %10.1f ps" [total_negative_slack -min]]
  puts $file [format "  cells          %10d" $cells]
  puts $file [format "  flops          %10d" [dict get $figures flops]]
  puts $file [format "  buffers        %10d" [dict get $figures buffers]]
  puts $file [format "  taps           %10d" [dict get $figures taps]]
  puts $file [format "  cell area      %10.1f um2" [dict get $figures area]]
  puts $file [format "  core area      %10.1f um2" [dict get $figures core_area]]
  puts $file [format "  utilisation    %10.1f %%" [dict get $figures utilisation]]
  foreach flavour {SL L R} {
    set count [dict get $figures vt_$flavour]
    puts $file [format "  %-14s %10d  (%.1f %%)" "cells $flavour" $count [expr {100.0 * $count / max(1, $cells)}]]
  }
  close $file

  report_checks -path_delay max -group_path_count 20 -format end \
    > [report_file ${stage}_ends.txt]
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
    > [report_file ${stage}_paths.txt]
  report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
    > [report_file ${stage}_hold_paths.txt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [report_file ${stage}_limits.txt]
  return $figures
}
