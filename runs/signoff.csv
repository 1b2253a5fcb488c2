name,figure,value
olesno_seq,bench_halt_latency_cycles,4
olesno_seq,bench_play_cycles_per_bank,256
olesno_seq,bench_refill_stall_cycles,0
olesno_seq,cell_area_um2,693493
olesno_seq,core_area_um2,7.75428e+06
olesno_seq,die_area_um2,7.86405e+06
olesno_seq,excepted_endpoints,968
olesno_seq,exceptions,14
olesno_seq,hold_slack_ns,0.086155
olesno_seq,max_delays_ns,47.518
olesno_seq,period_ns,7.518
olesno_seq,power_mw,268.032
olesno_seq,setup_slack_ns,0.128008
olesno_seq,synth_cells,25834
olesno_seq,timed_endpoints,36149
olesno_seq,wire_length_um,4.8785e+06
seq_domain,bench_halt_latency_cycles,4
seq_domain,bench_play_cycles_per_bank,256
seq_domain,bench_refill_stall_cycles,0
seq_domain,cell_area_um2,486045
seq_domain,core_area_um2,1.46158e+06
seq_domain,die_area_um2,1.47101e+06
seq_domain,excepted_endpoints,0
seq_domain,exceptions,2
seq_domain,hold_slack_ns,0.12086
seq_domain,period_ns,7.518
seq_domain,power_mw,51.1766
seq_domain,setup_slack_ns,0.141095
seq_domain,synth_cells,15345
seq_domain,timed_endpoints,31160
seq_domain,wire_length_um,1.65904e+06
