name,figure,value
tfo_tile,bench_pass_cycles,2048
tfo_tile,bench_run_cycles,19744
tfo_tile,bench_turnaround_cycles,28
tfo_tile,bench_virus_end_ns,18611
tfo_tile,bench_virus_start_ns,14721.3
tfo_tile,bench_window_cycles,4131
tfo_tile,cell_area_um2,3752.05
tfo_tile,core_area_um2,6503.38
tfo_tile,die_area_um2,6877.09
tfo_tile,excepted_endpoints,0
tfo_tile,exceptions,4
tfo_tile,hold_slack_ns,0.009572
tfo_tile,period_ns,0.9434
tfo_tile,power_mw,15.5791
tfo_tile,setup_slack_ns,0.038092
tfo_tile,synth_cells,23565
tfo_tile,timed_endpoints,14684
tfo_tile,wire_length_um,116710
tfo_top,bench_pass_cycles,2048
tfo_top,bench_run_cycles,19744
tfo_top,bench_turnaround_cycles,28
tfo_top,bench_virus_end_ns,18611
tfo_top,bench_virus_start_ns,14721.3
tfo_top,bench_window_cycles,4131
tfo_top,cell_area_um2,3705.32
tfo_top,core_area_um2,105792
tfo_top,die_area_um2,116548
tfo_top,excepted_endpoints,3070
tfo_top,exceptions,30
tfo_top,hold_slack_ns,0.00962
tfo_top,max_delays_ns,0.9434
tfo_top,period_ns,0.9434
tfo_top,power_mw,165.416
tfo_top,setup_slack_ns,0.05332
tfo_top,synth_cells,17659
tfo_top,timed_endpoints,30340
tfo_top,wire_length_um,239922
