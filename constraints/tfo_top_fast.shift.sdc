# =====================================================================
# tfo_top_fast.shift.sdc
# Top-level constraints in scan shift mode
# =====================================================================

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# ---------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------
# Both clock ports shift at 200 MHz. No chain holds flops of both, so the
# clocks stay asynchronous, as in the other modes.
set period      5000.0
set clk_period  833.3

create_clock -name clk         -period $period [get_ports clk]
create_clock -name s_axis_aclk -period $period [get_ports s_axis_aclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Every pin of the clock tree, at every corner
set_max_transition 60 -clock_path [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so the macros take a 10% derate.
set sram_cells [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ---------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------
# The scan enable selects every chain while shifting
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------
# Boundary
# ---------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

set test_share 0.40
set input_max  [expr {$test_share * $period}]
set output_max [expr {$test_share * $period}]

# ---------------------------------------------------------------------
# Ports on s_axis_aclk
# ---------------------------------------------------------------------
set aclk_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast scan_in[27]}]
set aclk_outputs [get_ports {s_axis_tready scan_out[27]}]
set outside [at_mean_arrival s_axis_aclk]

set_input_delay  {*}$outside -max $input_max  $aclk_inputs
set_input_delay  {*}$outside -min 0           $aclk_inputs
set_output_delay {*}$outside -max $output_max $aclk_outputs
set_output_delay {*}$outside -min 0           $aclk_outputs

# ---------------------------------------------------------------------
# Ports on clk
# ---------------------------------------------------------------------
# Chains 0 to 26 run on clk: 0 to 23 through the tiles, 24 to 26 through
# the top's own flops.
set clk_chains {}
for {set chain 0} {$chain < 27} {incr chain} {
  lappend clk_chains $chain
}
set clk_scan_in  [lmap chain $clk_chains { string cat "scan_in\[$chain\]" }]
set clk_scan_out [lmap chain $clk_chains { string cat "scan_out\[$chain\]" }]

set clk_inputs  [get_ports [concat {m_axis_tready} $clk_scan_in]]
set clk_outputs [get_ports [concat {m_axis_tdata[*] m_axis_tvalid m_axis_tlast mbist_done mbist_fail[*]} $clk_scan_out]]
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max $input_max  $clk_inputs
set_input_delay  {*}$outside -min 0           $clk_inputs
set_output_delay {*}$outside -max $output_max $clk_outputs
set_output_delay {*}$outside -min 0           $clk_outputs

# ---------------------------------------------------------------------
# Asynchronous inputs
# ---------------------------------------------------------------------
# The input delay only names the clock that the bound below reports
# against. It has no reference pin, because the bound is on the wire
# alone, and a reference pin would start it at that register's clock
# arrival, 720 ps into the period at this grade.
set clk_async_inputs  [get_ports {rst_n mbist_en mbist_start}]
set aclk_async_inputs [get_ports s_axis_aresetn]
set_input_delay -clock clk         0 $clk_async_inputs
set_input_delay -clock s_axis_aclk 0 $aclk_async_inputs

# The resets, mbist_en and mbist_start enter two-stage synchronizers and
# have no timing relation to either clock, in shift as in the other modes.
# Their wires to the first stage are held to one functional clk period.
set_max_delay -ignore_clock_latency $clk_period -from [concat $clk_async_inputs $aclk_async_inputs]
set_false_path -hold -from [concat $clk_async_inputs $aclk_async_inputs]

# ---------------------------------------------------------------------
# Crossings between clk and s_axis_aclk
# ---------------------------------------------------------------------
# The functional crossings keep their bound of one functional clk period.
# Every path between the clocks is a Gray pointer or reset handshake bit
# into a two-stage synchronizer, or an ingress FIFO word read behind its
# pointer. The scan chains never cross.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks s_axis_aclk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks s_axis_aclk] -to [get_clocks clk]

# The same paths have no hold relation, since the capturing clock has no
# fixed phase to the launching one.
set_false_path -hold -from [get_clocks clk] -to [get_clocks s_axis_aclk]
set_false_path -hold -from [get_clocks s_axis_aclk] -to [get_clocks clk]
