name,figure,value
hosta_tra-base,bench_cycles_per_100_updates,200
hosta_tra-base,bench_idle_end_ns,41461.4
hosta_tra-base,bench_idle_start_ns,39239.4
hosta_tra-base,bench_pass1_one_bank_cycles_per_100_updates,263.2
hosta_tra-base,bench_realloc_cycles,2144
hosta_tra-base,cell_area_um2,4121.81
hosta_tra-base,core_area_um2,21595.7
hosta_tra-base,die_area_um2,22910.4
hosta_tra-base,excepted_endpoints,186
hosta_tra-base,exceptions,7
hosta_tra-base,hold_slack_ns,0.013272
hosta_tra-base,max_delays_ns,1.111
hosta_tra-base,period_ns,1.111
hosta_tra-base,power_mw,35.5111
hosta_tra-base,setup_slack_ns,0.019798
hosta_tra-base,synth_cells,21812
hosta_tra-base,timed_endpoints,21485
hosta_tra-base,wire_length_um,228778
hosta_tra-eco,bench_cycles_per_100_updates,200
hosta_tra-eco,bench_idle_end_ns,41461.4
hosta_tra-eco,bench_idle_start_ns,39239.4
hosta_tra-eco,bench_pass1_one_bank_cycles_per_100_updates,263.2
hosta_tra-eco,bench_realloc_cycles,2144
hosta_tra-eco,cell_area_um2,4232.71
hosta_tra-eco,core_area_um2,19575.9
hosta_tra-eco,die_area_um2,20817.9
hosta_tra-eco,excepted_endpoints,186
hosta_tra-eco,exceptions,7
hosta_tra-eco,hold_slack_ns,0.012428
hosta_tra-eco,max_delays_ns,1.111
hosta_tra-eco,period_ns,1.111
hosta_tra-eco,power_mw,35.6379
hosta_tra-eco,setup_slack_ns,0.020515
hosta_tra-eco,synth_cells,21686
hosta_tra-eco,timed_endpoints,21495
hosta_tra-eco,wire_length_um,239214
hosta_tra-narrow,bench_cycles_per_100_updates,200
hosta_tra-narrow,bench_idle_end_ns,41461.4
hosta_tra-narrow,bench_idle_start_ns,39239.4
hosta_tra-narrow,bench_pass1_one_bank_cycles_per_100_updates,263.2
hosta_tra-narrow,bench_realloc_cycles,2144
hosta_tra-narrow,cell_area_um2,4230.46
hosta_tra-narrow,core_area_um2,19575.9
hosta_tra-narrow,die_area_um2,20817.9
hosta_tra-narrow,excepted_endpoints,186
hosta_tra-narrow,exceptions,7
hosta_tra-narrow,hold_slack_ns,0.012466
hosta_tra-narrow,max_delays_ns,1.111
hosta_tra-narrow,period_ns,1.111
hosta_tra-narrow,power_mw,35.6347
hosta_tra-narrow,setup_slack_ns,0.020428
hosta_tra-narrow,synth_cells,21812
hosta_tra-narrow,timed_endpoints,21485
hosta_tra-narrow,wire_length_um,238951
hosta_tra-reset_eco,bench_cycles_per_100_updates,200
hosta_tra-reset_eco,bench_idle_end_ns,41461.4
hosta_tra-reset_eco,bench_idle_start_ns,39239.4
hosta_tra-reset_eco,bench_pass1_one_bank_cycles_per_100_updates,263.2
hosta_tra-reset_eco,bench_realloc_cycles,2144
hosta_tra-reset_eco,cell_area_um2,4232.71
hosta_tra-reset_eco,core_area_um2,19575.9
hosta_tra-reset_eco,die_area_um2,20817.9
hosta_tra-reset_eco,excepted_endpoints,186
hosta_tra-reset_eco,exceptions,7
hosta_tra-reset_eco,hold_slack_ns,0.012349
hosta_tra-reset_eco,max_delays_ns,1.111
hosta_tra-reset_eco,period_ns,1.111
hosta_tra-reset_eco,power_mw,35.6384
hosta_tra-reset_eco,setup_slack_ns,0.020476
hosta_tra-reset_eco,synth_cells,21729
hosta_tra-reset_eco,timed_endpoints,21495
hosta_tra-reset_eco,wire_length_um,239351
