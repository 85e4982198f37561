# =====================================================================
# tfo_top_fast.func.sdc
# Top-level constraints in functional mode
# =====================================================================

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# ---------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------
set clk_period  833.3
set aclk_period 8138.0

create_clock -name clk         -period $clk_period  [get_ports clk]
create_clock -name s_axis_aclk -period $aclk_period [get_ports s_axis_aclk]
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
# Scan and memory BIST are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

# ---------------------------------------------------------------------
# Boundary
# ---------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------
# Ingress interface (s_axis_aclk)
# ---------------------------------------------------------------------
set ingress_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set ingress_outputs [get_ports s_axis_tready]
set outside [at_mean_arrival s_axis_aclk]

set_input_delay  {*}$outside -max 3700 $ingress_inputs
set_input_delay  {*}$outside -min 0    $ingress_inputs
set_output_delay {*}$outside -max 3700 $ingress_outputs
set_output_delay {*}$outside -min 0    $ingress_outputs

# ---------------------------------------------------------------------
# Result interface (clk)
# ---------------------------------------------------------------------
set result_inputs  [get_ports m_axis_tready]
set result_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 380 $result_inputs
set_input_delay  {*}$outside -min 0   $result_inputs
set_output_delay {*}$outside -max 380 $result_outputs
set_output_delay {*}$outside -min 0   $result_outputs

# ---------------------------------------------------------------------
# BIST status (clk)
# ---------------------------------------------------------------------
set bist_outputs [get_ports {mbist_done mbist_fail[*]}]
set test_share   0.40

set_output_delay {*}$outside -max [expr {$test_share * $clk_period}] $bist_outputs
set_output_delay {*}$outside -min 0 $bist_outputs

# ---------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------
# Chains 0 to 26 run on clk and chain 27 on s_axis_aclk, with the same
# share of the period as in shift.
set clk_chains {}
for {set chain 0} {$chain < 27} {incr chain} {
  lappend clk_chains $chain
}
set clk_scan_in   [get_ports [lmap chain $clk_chains { string cat "scan_in\[$chain\]" }]]
set clk_scan_out  [get_ports [lmap chain $clk_chains { string cat "scan_out\[$chain\]" }]]
set aclk_scan_in  [get_ports {scan_in[27]}]
set aclk_scan_out [get_ports {scan_out[27]}]

set_input_delay  {*}$outside -max [expr {$test_share * $clk_period}] $clk_scan_in
set_input_delay  {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max [expr {$test_share * $clk_period}] $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out

set outside [at_mean_arrival s_axis_aclk]
set_input_delay  {*}$outside -max [expr {$test_share * $aclk_period}] $aclk_scan_in
set_input_delay  {*}$outside -min 0 $aclk_scan_in
set_output_delay {*}$outside -max [expr {$test_share * $aclk_period}] $aclk_scan_out
set_output_delay {*}$outside -min 0 $aclk_scan_out

# With scan_en low no flop captures its scan input, so the scan ports
# carry no data in this mode, and their setup checks are dropped. The
# tile chains reach up to 600 um from the west edge. Hold stays timed.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to   [get_ports {scan_out[*]}]

# ---------------------------------------------------------------------
# Asynchronous inputs
# ---------------------------------------------------------------------
# Each input delay only names the domain whose synchronizer takes the
# input, so that the bound below has a clock to report against. It has
# no reference pin, because the bound is on the wire alone, and a
# reference pin would start it at that register's clock arrival, 720 ps
# into the period at this grade.
set clk_async_inputs  [get_ports {rst_n mbist_start}]
set aclk_async_inputs [get_ports s_axis_aresetn]
set_input_delay -clock clk         0 $clk_async_inputs
set_input_delay -clock s_axis_aclk 0 $aclk_async_inputs

# rst_n, s_axis_aresetn and mbist_start enter two-stage synchronizers and
# have no timing relation to either clock. Their wires to the first stage
# are held to one clk period so that a reset edge reaches every
# synchronizer of a domain in the same cycle.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n s_axis_aresetn mbist_start}]
set_false_path -hold -from [get_ports {rst_n s_axis_aresetn mbist_start}]

# ---------------------------------------------------------------------
# Crossings between clk and s_axis_aclk
# ---------------------------------------------------------------------
# The clocks are asynchronous. Every path between them is a Gray pointer
# or reset handshake bit into a two-stage synchronizer, or an ingress FIFO
# word that is read only after its pointer has crossed. The bound of one
# clk period keeps the bits of a Gray pointer within one cycle of each
# other at the synchronizer.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks s_axis_aclk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks s_axis_aclk] -to [get_clocks clk]

# The same paths have no hold relation, since the capturing clock has no
# fixed phase to the launching one.
set_false_path -hold -from [get_clocks clk] -to [get_clocks s_axis_aclk]
set_false_path -hold -from [get_clocks s_axis_aclk] -to [get_clocks clk]
