name,figure,value
dsc,bench_cycles,18470
dsc,bench_lookups_per_kcycle,4000
dsc,bench_lookups_per_kcycle_all,1230
dsc,bench_max_hit_latency,6
dsc,cell_area_um2,7653.29
dsc,core_area_um2,39332.6
dsc,die_area_um2,39712.4
dsc,excepted_endpoints,170
dsc,exceptions,10
dsc,hold_slack_ns,0.008384
dsc,max_delays_ns,6.1494
dsc,period_ns,1.1494
dsc,power_mw,96.9325
dsc,setup_slack_ns,0.058095
dsc,synth_cells,38027
dsc,timed_endpoints,42432
dsc,wire_length_um,762644
