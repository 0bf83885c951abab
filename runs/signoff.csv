name,figure,value
pce_tile,bench_max_latency_cycles,33
pce_tile,bench_sustained_keys_per_kcycle,1000
pce_tile,cell_area_um2,2413.16
pce_tile,core_area_um2,17153.3
pce_tile,die_area_um2,17438.4
pce_tile,excepted_endpoints,2816
pce_tile,exceptions,3
pce_tile,hold_slack_ns,-0.018197
pce_tile,period_ns,1
pce_tile,power_mw,41.4318
pce_tile,setup_slack_ns,-0.063239
pce_tile,synth_cells,10972
pce_tile,timed_endpoints,20182
pce_tile,wire_length_um,173616
