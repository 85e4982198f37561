name,figure,value
tfo_tile,bench_pass_cycles,2048
tfo_tile,bench_run_cycles,19762
tfo_tile,bench_turnaround_cycles,28
tfo_tile,bench_virus_end_ns,18627.9
tfo_tile,bench_virus_start_ns,14738.3
tfo_tile,bench_window_cycles,4131
tfo_tile,cell_area_um2,3741.16
tfo_tile,core_area_um2,6503.38
tfo_tile,die_area_um2,6877.09
tfo_tile,excepted_endpoints,0
tfo_tile,exceptions,2
tfo_tile,hold_slack_ns,0.009798
tfo_tile,period_ns,0.9434
tfo_tile,power_mw,15.1112
tfo_tile,setup_slack_ns,0.059169
tfo_tile,synth_cells,23524
tfo_tile,timed_endpoints,14684
tfo_tile,wire_length_um,118205
tfo_tile_fast,bench_pass_cycles,2048
tfo_tile_fast,bench_run_cycles,19865
tfo_tile_fast,bench_turnaround_cycles,0
tfo_tile_fast,bench_virus_end_ns,16439.8
tfo_tile_fast,bench_virus_start_ns,14734
tfo_tile_fast,bench_window_cycles,2055
tfo_tile_fast,cell_area_um2,3939.03
tfo_tile_fast,core_area_um2,6865.43
tfo_tile_fast,die_area_um2,7249.18
tfo_tile_fast,excepted_endpoints,0
tfo_tile_fast,exceptions,2
tfo_tile_fast,hold_slack_ns,0.009612
tfo_tile_fast,period_ns,0.8333
tfo_tile_fast,power_mw,18.2905
tfo_tile_fast,setup_slack_ns,0.058829
tfo_tile_fast,synth_cells,25308
tfo_tile_fast,timed_endpoints,15128
tfo_tile_fast,wire_length_um,119231
tfo_tile_fast_spread,bench_pass_cycles,2048
tfo_tile_fast_spread,bench_run_cycles,19865
tfo_tile_fast_spread,bench_turnaround_cycles,0
tfo_tile_fast_spread,bench_virus_end_ns,16439.8
tfo_tile_fast_spread,bench_virus_start_ns,14734
tfo_tile_fast_spread,bench_window_cycles,2055
tfo_tile_fast_spread,cell_area_um2,3939.03
tfo_tile_fast_spread,core_area_um2,6865.43
tfo_tile_fast_spread,die_area_um2,7249.18
tfo_tile_fast_spread,excepted_endpoints,0
tfo_tile_fast_spread,exceptions,2
tfo_tile_fast_spread,hold_slack_ns,0.008521
tfo_tile_fast_spread,period_ns,0.8333
tfo_tile_fast_spread,power_mw,18.3298
tfo_tile_fast_spread,setup_slack_ns,0.056194
tfo_tile_fast_spread,synth_cells,25308
tfo_tile_fast_spread,timed_endpoints,15128
tfo_tile_fast_spread,wire_length_um,119477
tfo_tile_fast_straps,bench_pass_cycles,2048
tfo_tile_fast_straps,bench_run_cycles,19865
tfo_tile_fast_straps,bench_turnaround_cycles,0
tfo_tile_fast_straps,bench_virus_end_ns,16439.8
tfo_tile_fast_straps,bench_virus_start_ns,14734
tfo_tile_fast_straps,bench_window_cycles,2055
tfo_tile_fast_straps,cell_area_um2,3939.03
tfo_tile_fast_straps,core_area_um2,6865.43
tfo_tile_fast_straps,die_area_um2,7249.18
tfo_tile_fast_straps,excepted_endpoints,0
tfo_tile_fast_straps,exceptions,2
tfo_tile_fast_straps,hold_slack_ns,0.009607
tfo_tile_fast_straps,period_ns,0.8333
tfo_tile_fast_straps,power_mw,18.3202
tfo_tile_fast_straps,setup_slack_ns,0.058079
tfo_tile_fast_straps,synth_cells,25308
tfo_tile_fast_straps,timed_endpoints,15128
tfo_tile_fast_straps,wire_length_um,119386
tfo_tile_ir,bench_pass_cycles,2048
tfo_tile_ir,bench_run_cycles,19744
tfo_tile_ir,bench_turnaround_cycles,28
tfo_tile_ir,bench_virus_end_ns,18611
tfo_tile_ir,bench_virus_start_ns,14721.3
tfo_tile_ir,bench_window_cycles,4131
tfo_tile_ir,cell_area_um2,3741.16
tfo_tile_ir,core_area_um2,6503.38
tfo_tile_ir,die_area_um2,6877.09
tfo_tile_ir,excepted_endpoints,0
tfo_tile_ir,exceptions,2
tfo_tile_ir,hold_slack_ns,0.009798
tfo_tile_ir,period_ns,0.9434
tfo_tile_ir,power_mw,15.1219
tfo_tile_ir,setup_slack_ns,0.058681
tfo_tile_ir,synth_cells,23524
tfo_tile_ir,timed_endpoints,14684
tfo_tile_ir,wire_length_um,118276
tfo_tile_spread,bench_pass_cycles,2048
tfo_tile_spread,bench_run_cycles,19762
tfo_tile_spread,bench_turnaround_cycles,28
tfo_tile_spread,bench_virus_end_ns,18627.9
tfo_tile_spread,bench_virus_start_ns,14738.3
tfo_tile_spread,bench_window_cycles,4131
tfo_tile_spread,cell_area_um2,3741.16
tfo_tile_spread,core_area_um2,6503.38
tfo_tile_spread,die_area_um2,6877.09
tfo_tile_spread,excepted_endpoints,0
tfo_tile_spread,exceptions,2
tfo_tile_spread,hold_slack_ns,0.009798
tfo_tile_spread,period_ns,0.9434
tfo_tile_spread,power_mw,15.1357
tfo_tile_spread,setup_slack_ns,0.059146
tfo_tile_spread,synth_cells,23524
tfo_tile_spread,timed_endpoints,14684
tfo_tile_spread,wire_length_um,118372
tfo_tile_straps,bench_pass_cycles,2048
tfo_tile_straps,bench_run_cycles,19762
tfo_tile_straps,bench_turnaround_cycles,28
tfo_tile_straps,bench_virus_end_ns,18627.9
tfo_tile_straps,bench_virus_start_ns,14738.3
tfo_tile_straps,bench_window_cycles,4131
tfo_tile_straps,cell_area_um2,3741.16
tfo_tile_straps,core_area_um2,6503.38
tfo_tile_straps,die_area_um2,6877.09
tfo_tile_straps,excepted_endpoints,0
tfo_tile_straps,exceptions,2
tfo_tile_straps,hold_slack_ns,0.009798
tfo_tile_straps,period_ns,0.9434
tfo_tile_straps,power_mw,15.1281
tfo_tile_straps,setup_slack_ns,0.058987
tfo_tile_straps,synth_cells,23524
tfo_tile_straps,timed_endpoints,14684
tfo_tile_straps,wire_length_um,118297
tfo_top,bench_pass_cycles,2048
tfo_top,bench_run_cycles,19762
tfo_top,bench_turnaround_cycles,28
tfo_top,bench_virus_end_ns,18627.9
tfo_top,bench_virus_start_ns,14738.3
tfo_top,bench_window_cycles,4131
tfo_top,cell_area_um2,3644.53
tfo_top,core_area_um2,105792
tfo_top,die_area_um2,116548
tfo_top,excepted_endpoints,3094
tfo_top,exceptions,27
tfo_top,hold_slack_ns,0.009942
tfo_top,max_delays_ns,0.9434
tfo_top,period_ns,0.9434
tfo_top,power_mw,161.759
tfo_top,setup_slack_ns,0.056073
tfo_top,synth_cells,17692
tfo_top,timed_endpoints,30442
tfo_top,wire_length_um,233150
tfo_top_fast,bench_pass_cycles,2048
tfo_top_fast,bench_run_cycles,19865
tfo_top_fast,bench_turnaround_cycles,0
tfo_top_fast,bench_virus_end_ns,16439.8
tfo_top_fast,bench_virus_start_ns,14734
tfo_top_fast,bench_window_cycles,2055
tfo_top_fast,cell_area_um2,3933.16
tfo_top_fast,core_area_um2,107810
tfo_top_fast,die_area_um2,118671
tfo_top_fast,excepted_endpoints,3010
tfo_top_fast,exceptions,27
tfo_top_fast,hold_slack_ns,0.010408
tfo_top_fast,max_delays_ns,0.8333
tfo_top_fast,period_ns,0.8333
tfo_top_fast,power_mw,191.071
tfo_top_fast,setup_slack_ns,0.053309
tfo_top_fast,synth_cells,18541
tfo_top_fast,timed_endpoints,32806
tfo_top_fast,wire_length_um,240749
tfo_top_fast_straps,bench_pass_cycles,2048
tfo_top_fast_straps,bench_run_cycles,19865
tfo_top_fast_straps,bench_turnaround_cycles,0
tfo_top_fast_straps,bench_virus_end_ns,16439.8
tfo_top_fast_straps,bench_virus_start_ns,14734
tfo_top_fast_straps,bench_window_cycles,2055
tfo_top_fast_straps,cell_area_um2,3933.16
tfo_top_fast_straps,core_area_um2,107810
tfo_top_fast_straps,die_area_um2,118671
tfo_top_fast_straps,excepted_endpoints,3010
tfo_top_fast_straps,exceptions,27
tfo_top_fast_straps,hold_slack_ns,0.010408
tfo_top_fast_straps,max_delays_ns,0.8333
tfo_top_fast_straps,period_ns,0.8333
tfo_top_fast_straps,power_mw,191.387
tfo_top_fast_straps,setup_slack_ns,0.053309
tfo_top_fast_straps,synth_cells,18541
tfo_top_fast_straps,timed_endpoints,32806
tfo_top_fast_straps,wire_length_um,240749
tfo_top_straps,bench_pass_cycles,2048
tfo_top_straps,bench_run_cycles,19762
tfo_top_straps,bench_turnaround_cycles,28
tfo_top_straps,bench_virus_end_ns,18627.9
tfo_top_straps,bench_virus_start_ns,14738.3
tfo_top_straps,bench_window_cycles,4131
tfo_top_straps,cell_area_um2,3644.53
tfo_top_straps,core_area_um2,105792
tfo_top_straps,die_area_um2,116548
tfo_top_straps,excepted_endpoints,3094
tfo_top_straps,exceptions,27
tfo_top_straps,hold_slack_ns,0.009942
tfo_top_straps,max_delays_ns,0.9434
tfo_top_straps,period_ns,0.9434
tfo_top_straps,power_mw,161.955
tfo_top_straps,setup_slack_ns,0.053189
tfo_top_straps,synth_cells,17692
tfo_top_straps,timed_endpoints,30442
tfo_top_straps,wire_length_um,233153
