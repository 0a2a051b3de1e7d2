name,figure,value
pec_leg,bench_cycles,34685
pec_leg,bench_latency_sclk,9
pec_leg,bench_stream_msps,102.4
pec_leg,cell_area_um2,7889.33
pec_leg,core_area_um2,21210.5
pec_leg,die_area_um2,21814.7
pec_leg,excepted_endpoints,0
pec_leg,exceptions,2
pec_leg,hold_slack_ns,0.007033
pec_leg,period_ns,1
pec_leg,power_mw,72.7119
pec_leg,setup_slack_ns,0.003024
pec_leg,synth_cells,49682
pec_leg,timed_endpoints,30674
pec_leg,wire_length_um,331175
pec_top,bench_cycles,34685
pec_top,bench_latency_sclk,9
pec_top,bench_stream_msps,102.4
pec_top,cell_area_um2,5584.34
pec_top,core_area_um2,122867
pec_top,die_area_um2,126102
pec_top,excepted_endpoints,4289
pec_top,exceptions,21
pec_top,hold_slack_ns,0.008147
pec_top,max_delays_ns,1
pec_top,period_ns,1
pec_top,power_mw,326.065
pec_top,setup_slack_ns,0.002637
pec_top,synth_cells,24467
pec_top,timed_endpoints,31434
pec_top,wire_length_um,327121
