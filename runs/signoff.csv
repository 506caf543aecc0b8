name,figure,value
dsc,bench_cycles,18339
dsc,bench_lookups_per_kcycle,4000
dsc,bench_lookups_per_kcycle_all,1205
dsc,bench_max_hit_latency,6
dsc,cell_area_um2,7224
dsc,core_area_um2,39332.6
dsc,die_area_um2,39712.4
dsc,excepted_endpoints,170
dsc,exceptions,10
dsc,hold_slack_ns,0.010211
dsc,max_delays_ns,6.1494
dsc,period_ns,1.1494
dsc,power_mw,96.7619
dsc,setup_slack_ns,0.043674
dsc,synth_cells,38153
dsc,timed_endpoints,42504
dsc,wire_length_um,745897
dsc_3x2,bench_cycles,18404
dsc_3x2,bench_lookups_per_kcycle,4000
dsc_3x2,bench_lookups_per_kcycle_all,1205
dsc_3x2,bench_max_hit_latency,6
dsc_3x2,cell_area_um2,7253.1
dsc_3x2,core_area_um2,38288.8
dsc_3x2,die_area_um2,39715.9
dsc_3x2,die_aspect,1.51333
dsc_3x2,excepted_endpoints,170
dsc_3x2,exceptions,10
dsc_3x2,hold_slack_ns,0.00446
dsc_3x2,max_delays_ns,6.1111
dsc_3x2,period_ns,1.1111
dsc_3x2,power_mw,98.0167
dsc_3x2,setup_slack_ns,0.052986
dsc_3x2,synth_cells,38167
dsc_3x2,timed_endpoints,42504
dsc_3x2,wire_length_um,754351
dsc_3x2_metal_eco,bench_cycles,18404
dsc_3x2_metal_eco,bench_lookups_per_kcycle,4000
dsc_3x2_metal_eco,bench_lookups_per_kcycle_all,1205
dsc_3x2_metal_eco,bench_max_hit_latency,6
dsc_3x2_metal_eco,cell_area_um2,7253.1
dsc_3x2_metal_eco,core_area_um2,38288.8
dsc_3x2_metal_eco,die_area_um2,39715.9
dsc_3x2_metal_eco,die_aspect,1.51333
dsc_3x2_metal_eco,excepted_endpoints,170
dsc_3x2_metal_eco,exceptions,10
dsc_3x2_metal_eco,hold_slack_ns,0.00539
dsc_3x2_metal_eco,max_delays_ns,6.1111
dsc_3x2_metal_eco,period_ns,1.1111
dsc_3x2_metal_eco,power_mw,98.0463
dsc_3x2_metal_eco,setup_slack_ns,0.040708
dsc_3x2_metal_eco,synth_cells,37992
dsc_3x2_metal_eco,timed_endpoints,42504
dsc_3x2_metal_eco,wire_length_um,759195
dsc_eco1000,bench_cycles,18339
dsc_eco1000,bench_lookups_per_kcycle,4000
dsc_eco1000,bench_lookups_per_kcycle_all,1205
dsc_eco1000,bench_max_hit_latency,6
dsc_eco1000,cell_area_um2,7250.53
dsc_eco1000,core_area_um2,39332.6
dsc_eco1000,die_area_um2,39712.4
dsc_eco1000,excepted_endpoints,170
dsc_eco1000,exceptions,10
dsc_eco1000,hold_slack_ns,0.010211
dsc_eco1000,max_delays_ns,6
dsc_eco1000,period_ns,1
dsc_eco1000,power_mw,102.578
dsc_eco1000,setup_slack_ns,0.007778
dsc_eco1000,synth_cells,38302
dsc_eco1000,timed_endpoints,42504
dsc_eco1000,wire_length_um,748275
dsc_eco900,bench_cycles,18339
dsc_eco900,bench_lookups_per_kcycle,4000
dsc_eco900,bench_lookups_per_kcycle_all,1205
dsc_eco900,bench_max_hit_latency,6
dsc_eco900,cell_area_um2,7224
dsc_eco900,core_area_um2,39332.6
dsc_eco900,die_area_um2,39712.4
dsc_eco900,excepted_endpoints,170
dsc_eco900,exceptions,10
dsc_eco900,hold_slack_ns,0.010211
dsc_eco900,max_delays_ns,6.1111
dsc_eco900,period_ns,1.1111
dsc_eco900,power_mw,98.0744
dsc_eco900,setup_slack_ns,0.027539
dsc_eco900,synth_cells,38153
dsc_eco900,timed_endpoints,42504
dsc_eco900,wire_length_um,745897
dsc_w256,bench_cycles,18404
dsc_w256,bench_lookups_per_kcycle,4000
dsc_w256,bench_lookups_per_kcycle_all,1205
dsc_w256,bench_max_hit_latency,6
dsc_w256,cell_area_um2,7677.83
dsc_w256,core_area_um2,39332.6
dsc_w256,die_area_um2,39712.4
dsc_w256,excepted_endpoints,170
dsc_w256,exceptions,10
dsc_w256,hold_slack_ns,0.012367
dsc_w256,max_delays_ns,6.1111
dsc_w256,period_ns,1.1111
dsc_w256,power_mw,88.0602
dsc_w256,setup_slack_ns,0.036691
dsc_w256,synth_cells,38099
dsc_w256,timed_endpoints,42424
dsc_w256,wire_length_um,777543
