run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit
r01_standin,seq_domain,placed,0.241,0.000,n/a,0.0984,n/a,n/a,n/a,c0cd5ef
r02_snapshot_rtl,seq_domain,placed,0.499,0.000,n/a,n/a,n/a,n/a,n/a,c0cd5ef
r03_top_grid,olesno_seq,scan_replaced,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c0cd5ef
r04_early_signoff,seq_domain,stitched,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c0cd5ef
r04_early_signoff,olesno_seq,stitched,n/a,n/a,n/a,n/a,n/a,n/a,n/a,c0cd5ef
r05_committed_rtl,seq_domain,placed,0.439,0.000,-0.718,0.0989,n/a,556613,25074,6be499c
r05_committed_rtl,olesno_seq,placed,1.080,0.000,-0.685,0.0999,n/a,631072,30352,6be499c
r06_sram_channels,seq_domain,placed,0.368,0.000,-0.666,0.0974,n/a,566545,25489,7da2966
r06_sram_channels,olesno_seq,placed,0.737,0.000,-0.694,0.0978,n/a,638623,30894,7da2966
r07_fail_depth,seq_domain,placed,0.450,0.000,-0.677,n/a,n/a,448534,19195,c0cd5ef
r07_fail_depth,olesno_seq,placed,0.930,0.000,-0.678,n/a,n/a,637727,30941,c0cd5ef
r08_routed,seq_domain,final,0.176,0.000,0.064,39,0,463833,20416,0894b8a
r08_routed,olesno_seq,final,0.414,0.000,-0.013,0,0,681006,34373,0894b8a
r09_first_signoff,seq_domain,signoff,0.062,0.000,0.035,39,0,463833,20416,0894b8a
r09_first_signoff,olesno_seq,signoff,-0.205,-0.205,-0.032,0,0,681006,34373,0894b8a
r10_partition_signoff,seq_domain,signoff,0.139,0.000,0.096,0,0,476772,21157,ec95ed7
r11_top_signoff,olesno_seq,signoff,0.060,0.000,0.083,0,0,672188,33561,ec95ed7
r12_partition_pass,seq_domain,signoff,0.139,0.000,0.096,0,0,476772,21157,ec95ed7
r13_top_pass,olesno_seq,signoff,0.060,0.000,0.083,0,0,672188,33561,ec95ed7
r14_utilization,seq_domain,signoff,0.001,0.000,0.108,31,0,480401,21360,7bf88c3
r14_utilization,olesno_seq,signoff,0.542,0.000,0.087,0,0,681979,34325,7bf88c3
r15_clean_signoff,seq_domain,signoff,0.001,0.000,0.108,31,0,480401,21360,9e35e0e
r15_clean_signoff,olesno_seq,signoff,0.542,0.000,0.087,0,0,681979,34325,9e35e0e
r16_reset_trunk_vias,seq_domain,signoff_groups,0.191,0.000,0.108,28,n/a,473424,20655,81e1868
r16_reset_trunk_vias,olesno_seq,signoff_groups,0.188,0.000,0.079,0,n/a,694345,34802,81e1868
r17_release,seq_domain,signoff,0.191,0.000,0.108,28,0,473424,20655,81e1868
r17_release,olesno_seq,signoff,0.188,0.000,0.079,0,0,694345,34802,81e1868
r18_armed_halt,olesno_seq,bench,n/a,n/a,n/a,n/a,n/a,n/a,n/a,0a2b9cf
r19_release,seq_domain,signoff,0.141,0.000,0.121,164,0,486045,21066,0d0935b
r19_release,olesno_seq,signoff,0.128,0.000,0.086,0,0,693493,34246,0d0935b
r20_power,seq_domain,signoff,0.410,0.000,0.113,0,0,444513,17005,6c842ba
r20_power,olesno_seq,signoff,0.122,0.000,0.086,0,0,712023,31120,6c842ba
r21_closure,seq_domain,signoff,n/a,n/a,n/a,n/a,n/a,n/a,n/a,6899c63
r21_closure,olesno_seq,signoff,n/a,n/a,n/a,n/a,n/a,n/a,n/a,6899c63
r22_closure,seq_domain,signoff,n/a,n/a,n/a,n/a,n/a,n/a,n/a,4914f77
r23_closure,seq_domain,eco,n/a,n/a,n/a,n/a,n/a,n/a,n/a,5e19844
r24_closure,seq_domain,drc_kit,n/a,n/a,n/a,n/a,537,n/a,n/a,edadecf
r25_closure,olesno_seq,grouted,n/a,n/a,n/a,n/a,n/a,n/a,n/a,d8913fa
r26_closure,seq_domain,signoff,0.467,0.000,0.108,0,0,463093,18063,122f125
r27_closure,seq_domain,signoff,0.467,0.000,0.108,0,0,463093,18063,122f125
r27_closure,olesno_seq,signoff,0.252,0.000,0.101,0,0,694630,30576,122f125
r28_release,seq_domain,signoff,0.319,0.000,0.094,0,0,458755,17911,b2d1e11
r28_release,olesno_seq,signoff,0.126,0.000,0.070,0,0,687888,29745,b2d1e11
r29_release,seq_domain,signoff,0.319,0.000,0.094,0,0,458755,17911,cec5f1c
r29_release,olesno_seq,signoff,0.126,0.000,0.070,0,0,687888,29745,cec5f1c
r29_release,olesno_seq-eco,signoff,0.096,0.000,0.070,0,0,687888,29745,cec5f1c
r30_release,seq_domain,signoff,0.319,0.000,0.094,0,0,458755,17911,57a7495
r30_release,olesno_seq,signoff,0.155,0.000,0.076,0,0,727845,31662,57a7495
r31_release,seq_domain,signoff,0.319,0.000,0.094,0,0,458755,17911,e7d6e1f
r31_release,olesno_seq,signoff,0.155,0.000,0.076,0,0,727845,31662,e7d6e1f
