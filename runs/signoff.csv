name,figure,value
masbaton_seq,bench_idle_end_ns,273849
masbaton_seq,bench_idle_start_ns,220719
masbaton_seq,bench_shared_load_extra_cycles,5
masbaton_seq,bench_swap_rate_msps,4.3755
masbaton_seq,bench_window_end_ns,567389
masbaton_seq,bench_window_start_ns,138869
masbaton_seq,cell_area_um2,1.14899e+06
masbaton_seq,core_area_um2,4.17177e+06
masbaton_seq,die_area_um2,4.23787e+06
masbaton_seq,excepted_endpoints,20848
masbaton_seq,exceptions,32
masbaton_seq,hold_slack_ns,0.077876
masbaton_seq,max_delays_ns,12.5
masbaton_seq,period_ns,7.142
masbaton_seq,power_mw,90.3605
masbaton_seq,setup_slack_ns,0.244982
masbaton_seq,synth_cells,50666
masbaton_seq,timed_endpoints,60592
masbaton_seq,wire_length_um,5.36777e+06
