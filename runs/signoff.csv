name,figure,value
olesno_seq,bench_halt_latency_cycles,4
olesno_seq,bench_play_cycles_per_bank,256
olesno_seq,bench_refill_stall_cycles,0
olesno_seq,cell_area_um2,672188
olesno_seq,core_area_um2,7.88747e+06
olesno_seq,die_area_um2,7.9986e+06
olesno_seq,excepted_endpoints,968
olesno_seq,exceptions,14
olesno_seq,hold_slack_ns,0.083223
olesno_seq,max_delays_ns,47.518
olesno_seq,period_ns,7.518
olesno_seq,power_mw,236.557
olesno_seq,setup_slack_ns,0.059872
olesno_seq,synth_cells,25827
olesno_seq,timed_endpoints,36149
olesno_seq,wire_length_um,4.59423e+06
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
