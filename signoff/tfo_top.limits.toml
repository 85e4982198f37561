kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
macro_mw = { fakeram7_2048x39 = 4.0, fakeram_256x128 = 2.5 }

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.9434
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "s_axis_aclk"
modes = ["func", "mbist"]
period_ns = 8.138
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "s_axis_t*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "m_axis_t*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_max_pass_cycles"
max = 2100

# The requirement bounds the turnaround from a pass's last capture-buffer
# read to the next pass's first read at 40 cycles; the figure counts the
# cycles between the two reads, which is that distance minus one.
[[goal]]
figure = "bench_max_turnaround_cycles"
max = 39

[[goal]]
figure = "bench_max_window_cycles"
max = 35000

[[goal]]
figure = "bench_run_cycles"
max = 19999

[[goal]]
figure = "die_area_um2"
max = 116600
