name,figure,value
seq_domain,bench_halt_latency_cycles,4
seq_domain,bench_play_cycles_per_bank,256
seq_domain,bench_refill_stall_cycles,0
seq_domain,cell_area_um2,476772
seq_domain,core_area_um2,1.49406e+06
seq_domain,die_area_um2,1.50354e+06
seq_domain,excepted_endpoints,0
seq_domain,exceptions,2
seq_domain,hold_slack_ns,0.095726
seq_domain,period_ns,7.518
seq_domain,power_mw,43.6869
seq_domain,setup_slack_ns,0.13925
seq_domain,synth_cells,15345
seq_domain,timed_endpoints,31160
seq_domain,wire_length_um,1.67357e+06
