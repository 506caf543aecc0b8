name,figure,value
dsc,bench_cycles,18339
dsc,bench_lookups_per_kcycle,4000
dsc,bench_lookups_per_kcycle_all,1205
dsc,bench_max_hit_latency,6
dsc,cell_area_um2,7362.36
dsc,core_area_um2,39332.6
dsc,die_area_um2,39712.4
dsc,excepted_endpoints,170
dsc,exceptions,10
dsc,hold_slack_ns,0.009743
dsc,max_delays_ns,6.1494
dsc,period_ns,1.1494
dsc,power_mw,96.8775
dsc,setup_slack_ns,0.047781
dsc,synth_cells,38001
dsc,timed_endpoints,42508
dsc,wire_length_um,753139
dsc_3x2,bench_cycles,18404
dsc_3x2,bench_lookups_per_kcycle,4000
dsc_3x2,bench_lookups_per_kcycle_all,1205
dsc_3x2,bench_max_hit_latency,6
dsc_3x2,cell_area_um2,7296.39
dsc_3x2,core_area_um2,38288.8
dsc_3x2,die_area_um2,39715.9
dsc_3x2,die_aspect,1.51333
dsc_3x2,excepted_endpoints,170
dsc_3x2,exceptions,10
dsc_3x2,hold_slack_ns,0.007857
dsc_3x2,max_delays_ns,6.1111
dsc_3x2,period_ns,1.1111
dsc_3x2,power_mw,98.0159
dsc_3x2,setup_slack_ns,0.054533
dsc_3x2,synth_cells,38451
dsc_3x2,timed_endpoints,42508
dsc_3x2,wire_length_um,730907
dsc_3x2_metal_eco,bench_cycles,18404
dsc_3x2_metal_eco,bench_lookups_per_kcycle,4000
dsc_3x2_metal_eco,bench_lookups_per_kcycle_all,1205
dsc_3x2_metal_eco,bench_max_hit_latency,6
dsc_3x2_metal_eco,cell_area_um2,7296.39
dsc_3x2_metal_eco,core_area_um2,38288.8
dsc_3x2_metal_eco,die_area_um2,39715.9
dsc_3x2_metal_eco,die_aspect,1.51333
dsc_3x2_metal_eco,excepted_endpoints,170
dsc_3x2_metal_eco,exceptions,10
dsc_3x2_metal_eco,hold_slack_ns,0.007325
dsc_3x2_metal_eco,max_delays_ns,6.1111
dsc_3x2_metal_eco,period_ns,1.1111
dsc_3x2_metal_eco,power_mw,98.0556
dsc_3x2_metal_eco,setup_slack_ns,0.05409
dsc_3x2_metal_eco,synth_cells,38163
dsc_3x2_metal_eco,timed_endpoints,42508
dsc_3x2_metal_eco,wire_length_um,737086
dsc_eco1000,bench_cycles,18339
dsc_eco1000,bench_lookups_per_kcycle,4000
dsc_eco1000,bench_lookups_per_kcycle_all,1205
dsc_eco1000,bench_max_hit_latency,6
dsc_eco1000,cell_area_um2,7376.15
dsc_eco1000,core_area_um2,39332.6
dsc_eco1000,die_area_um2,39712.4
dsc_eco1000,excepted_endpoints,170
dsc_eco1000,exceptions,10
dsc_eco1000,hold_slack_ns,0.00946
dsc_eco1000,max_delays_ns,6
dsc_eco1000,period_ns,1
dsc_eco1000,power_mw,102.682
dsc_eco1000,setup_slack_ns,0.004279
dsc_eco1000,synth_cells,38111
dsc_eco1000,timed_endpoints,42508
dsc_eco1000,wire_length_um,755032
dsc_eco900,bench_cycles,18339
dsc_eco900,bench_lookups_per_kcycle,4000
dsc_eco900,bench_lookups_per_kcycle_all,1205
dsc_eco900,bench_max_hit_latency,6
dsc_eco900,cell_area_um2,7362.36
dsc_eco900,core_area_um2,39332.6
dsc_eco900,die_area_um2,39712.4
dsc_eco900,excepted_endpoints,170
dsc_eco900,exceptions,10
dsc_eco900,hold_slack_ns,0.009743
dsc_eco900,max_delays_ns,6.1111
dsc_eco900,period_ns,1.1111
dsc_eco900,power_mw,98.1918
dsc_eco900,setup_slack_ns,0.031646
dsc_eco900,synth_cells,38001
dsc_eco900,timed_endpoints,42508
dsc_eco900,wire_length_um,753139
dsc_w256,bench_cycles,18404
dsc_w256,bench_lookups_per_kcycle,4000
dsc_w256,bench_lookups_per_kcycle_all,1205
dsc_w256,bench_max_hit_latency,6
dsc_w256,cell_area_um2,7740.55
dsc_w256,core_area_um2,39332.6
dsc_w256,die_area_um2,39712.4
dsc_w256,excepted_endpoints,170
dsc_w256,exceptions,10
dsc_w256,hold_slack_ns,0.006029
dsc_w256,max_delays_ns,6.1111
dsc_w256,period_ns,1.1111
dsc_w256,power_mw,88.2096
dsc_w256,setup_slack_ns,0.032257
dsc_w256,synth_cells,38162
dsc_w256,timed_endpoints,42428
dsc_w256,wire_length_um,767488
