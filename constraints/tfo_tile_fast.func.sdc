# =====================================================================
# tfo_tile_fast.func.sdc
# Tile constraints in functional mode
# =====================================================================

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# ---------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------
set period 833.3

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Every pin of the clock tree, at every corner
set_max_transition 60 -clock_path [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------
# The scan enable is a static pin of the top, low outside shift
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------
# Drive and load
# ---------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The top cannot mend a slow edge inside the tile, so outputs leave sharp
set_max_transition 100 [all_outputs]

# ---------------------------------------------------------------------
# Spine interface
# ---------------------------------------------------------------------
set spine_inputs  [get_ports {rst_n tile_id[*] bc_*}]
set spine_outputs [get_ports {rt_*}]

set input_max  [expr {0.60 * $period}]
set input_min  20
set output_max [expr {0.60 * $period}]
set output_min 0

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max $input_max  $spine_inputs
set_input_delay  {*}$outside -min $input_min  $spine_inputs
set_output_delay {*}$outside -max $output_max $spine_outputs
set_output_delay {*}$outside -min $output_min $spine_outputs

# ---------------------------------------------------------------------
# Scan interface
# ---------------------------------------------------------------------
# The chains are held still in this mode but stay timed, at the spine
# budget, so that their end flops are constrained without an exception.
set_input_delay  {*}$outside -max $input_max  [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min $input_min  [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]
