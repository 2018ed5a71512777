name,figure,value
masbaton_seq,bench_idle_end_ns,273849
masbaton_seq,bench_idle_start_ns,220719
masbaton_seq,bench_shared_load_extra_cycles,5
masbaton_seq,bench_swap_rate_msps,4.3755
masbaton_seq,bench_window_end_ns,567389
masbaton_seq,bench_window_start_ns,138869
masbaton_seq,cell_area_um2,1.14601e+06
masbaton_seq,core_area_um2,4.17177e+06
masbaton_seq,die_area_um2,4.23787e+06
masbaton_seq,excepted_endpoints,20672
masbaton_seq,exceptions,28
masbaton_seq,hold_slack_ns,0.085989
masbaton_seq,max_delays_ns,7
masbaton_seq,period_ns,7.142
masbaton_seq,power_mw,92.1623
masbaton_seq,setup_slack_ns,0.380795
masbaton_seq,synth_cells,50751
masbaton_seq,timed_endpoints,60592
masbaton_seq,wire_length_um,5.48552e+06
masbaton_seq_a2,bench_idle_end_ns,273849
masbaton_seq_a2,bench_idle_start_ns,220719
masbaton_seq_a2,bench_shared_load_extra_cycles,5
masbaton_seq_a2,bench_swap_rate_contended_msps,8.002
masbaton_seq_a2,bench_swap_rate_msps,4.3755
masbaton_seq_a2,bench_window_end_ns,567419
masbaton_seq_a2,bench_window_start_ns,138899
masbaton_seq_a2,cell_area_um2,1.16257e+06
masbaton_seq_a2,core_area_um2,4.17177e+06
masbaton_seq_a2,die_area_um2,4.23787e+06
masbaton_seq_a2,excepted_endpoints,21176
masbaton_seq_a2,exceptions,28
masbaton_seq_a2,hold_slack_ns,0.077014
masbaton_seq_a2,max_delays_ns,7
masbaton_seq_a2,period_ns,7.142
masbaton_seq_a2,power_mw,92.5626
masbaton_seq_a2,setup_slack_ns,0.308558
masbaton_seq_a2,synth_cells,51454
masbaton_seq_a2,timed_endpoints,62104
masbaton_seq_a2,wire_length_um,5.49851e+06
masbaton_seq_a3,bench_idle_end_ns,273849
masbaton_seq_a3,bench_idle_start_ns,220719
masbaton_seq_a3,bench_shared_load_extra_cycles,5
masbaton_seq_a3,bench_swap_rate_contended_msps,8.002
masbaton_seq_a3,bench_swap_rate_msps,4.3755
masbaton_seq_a3,bench_window_end_ns,567419
masbaton_seq_a3,bench_window_start_ns,138899
masbaton_seq_a3,cell_area_um2,1.19624e+06
masbaton_seq_a3,core_area_um2,4.17177e+06
masbaton_seq_a3,die_area_um2,4.23787e+06
masbaton_seq_a3,excepted_endpoints,21348
masbaton_seq_a3,exceptions,28
masbaton_seq_a3,hold_slack_ns,0.095246
masbaton_seq_a3,max_delays_ns,7
masbaton_seq_a3,period_ns,7.142
masbaton_seq_a3,power_mw,66.982
masbaton_seq_a3,setup_slack_ns,0.21203
masbaton_seq_a3,synth_cells,51594
masbaton_seq_a3,timed_endpoints,62264
masbaton_seq_a3,wire_length_um,6.11068e+06
masbaton_seq_b,bench_idle_end_ns,273849
masbaton_seq_b,bench_idle_start_ns,220719
masbaton_seq_b,bench_shared_load_extra_cycles,5
masbaton_seq_b,bench_swap_rate_msps,4.3755
masbaton_seq_b,bench_window_end_ns,567389
masbaton_seq_b,bench_window_start_ns,138869
masbaton_seq_b,cell_area_um2,1.1462e+06
masbaton_seq_b,core_area_um2,4.17177e+06
masbaton_seq_b,die_area_um2,4.23787e+06
masbaton_seq_b,eco_changed_cells_pct,0.0249589
masbaton_seq_b,excepted_endpoints,20672
masbaton_seq_b,exceptions,28
masbaton_seq_b,hold_slack_ns,0.065993
masbaton_seq_b,max_delays_ns,7
masbaton_seq_b,period_ns,7.142
masbaton_seq_b,power_mw,92.1612
masbaton_seq_b,setup_slack_ns,0.380177
masbaton_seq_b,synth_cells,50751
masbaton_seq_b,timed_endpoints,60592
masbaton_seq_b,wire_length_um,5.48182e+06
masbaton_seq_b2,bench_idle_end_ns,273849
masbaton_seq_b2,bench_idle_start_ns,220719
masbaton_seq_b2,bench_shared_load_extra_cycles,5
masbaton_seq_b2,bench_swap_rate_contended_msps,8.002
masbaton_seq_b2,bench_swap_rate_msps,4.3755
masbaton_seq_b2,bench_window_end_ns,567419
masbaton_seq_b2,bench_window_start_ns,138899
masbaton_seq_b2,cell_area_um2,1.16283e+06
masbaton_seq_b2,core_area_um2,4.17177e+06
masbaton_seq_b2,die_area_um2,4.23787e+06
masbaton_seq_b2,eco_changed_cells_pct,0.0320877
masbaton_seq_b2,excepted_endpoints,21176
masbaton_seq_b2,exceptions,28
masbaton_seq_b2,hold_slack_ns,0.05617
masbaton_seq_b2,max_delays_ns,7
masbaton_seq_b2,period_ns,7.142
masbaton_seq_b2,power_mw,92.5664
masbaton_seq_b2,setup_slack_ns,0.312129
masbaton_seq_b2,synth_cells,51454
masbaton_seq_b2,timed_endpoints,62104
masbaton_seq_b2,wire_length_um,5.49177e+06
masbaton_seq_b3,bench_idle_end_ns,273849
masbaton_seq_b3,bench_idle_start_ns,220719
masbaton_seq_b3,bench_shared_load_extra_cycles,5
masbaton_seq_b3,bench_swap_rate_contended_msps,8.002
masbaton_seq_b3,bench_swap_rate_msps,4.3755
masbaton_seq_b3,bench_window_end_ns,567419
masbaton_seq_b3,bench_window_start_ns,138899
masbaton_seq_b3,cell_area_um2,1.19624e+06
masbaton_seq_b3,core_area_um2,4.17177e+06
masbaton_seq_b3,die_area_um2,4.23787e+06
masbaton_seq_b3,excepted_endpoints,21348
masbaton_seq_b3,exceptions,28
masbaton_seq_b3,hold_slack_ns,0.075246
masbaton_seq_b3,max_delays_ns,7
masbaton_seq_b3,period_ns,7.142
masbaton_seq_b3,power_mw,66.982
masbaton_seq_b3,setup_slack_ns,0.21203
masbaton_seq_b3,synth_cells,51594
masbaton_seq_b3,timed_endpoints,62264
masbaton_seq_b3,wire_length_um,6.11068e+06
