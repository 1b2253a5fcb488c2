name,figure,value
olesno_seq,bench_halt_latency_cycles,4
olesno_seq,bench_play_cycles_per_bank,256
olesno_seq,bench_refill_stall_cycles,0
olesno_seq,cell_area_um2,727845
olesno_seq,core_area_um2,7.5767e+06
olesno_seq,die_area_um2,7.68464e+06
olesno_seq,excepted_endpoints,968
olesno_seq,exceptions,14
olesno_seq,hold_slack_ns,0.075536
olesno_seq,max_delays_ns,47.518
olesno_seq,period_ns,7.518
olesno_seq,power_mw,100.848
olesno_seq,setup_slack_ns,0.154603
olesno_seq,synth_cells,21039
olesno_seq,timed_endpoints,38340
olesno_seq,wire_length_um,4.79872e+06
olesno_seq-eco,bench_halt_latency_cycles,4
olesno_seq-eco,bench_play_cycles_per_bank,256
olesno_seq-eco,bench_refill_stall_cycles,0
olesno_seq-eco,cell_area_um2,687888
olesno_seq-eco,core_area_um2,7.48791e+06
olesno_seq-eco,die_area_um2,7.59493e+06
olesno_seq-eco,excepted_endpoints,968
olesno_seq-eco,exceptions,14
olesno_seq-eco,hold_slack_ns,0.070031
olesno_seq-eco,max_delays_ns,47.518
olesno_seq-eco,period_ns,7.518
olesno_seq-eco,power_mw,99.9917
olesno_seq-eco,setup_slack_ns,0.096492
olesno_seq-eco,synth_cells,19227
olesno_seq-eco,timed_endpoints,36441
olesno_seq-eco,wire_length_um,4.67663e+06
seq_domain,bench_halt_latency_cycles,4
seq_domain,bench_play_cycles_per_bank,256
seq_domain,bench_refill_stall_cycles,0
seq_domain,cell_area_um2,458755
seq_domain,core_area_um2,1.41467e+06
seq_domain,die_area_um2,1.42403e+06
seq_domain,excepted_endpoints,0
seq_domain,exceptions,2
seq_domain,hold_slack_ns,0.093571
seq_domain,period_ns,7.518
seq_domain,power_mw,14.5339
seq_domain,setup_slack_ns,0.318916
seq_domain,synth_cells,11013
seq_domain,timed_endpoints,31340
seq_domain,wire_length_um,1.62903e+06
