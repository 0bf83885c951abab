name,figure,value
pce_tile,bench_max_latency_cycles,33
pce_tile,bench_sustained_keys_per_kcycle,1000
pce_tile,cell_area_um2,3049.16
pce_tile,core_area_um2,31618.9
pce_tile,die_area_um2,32020.8
pce_tile,excepted_endpoints,3328
pce_tile,exceptions,3
pce_tile,hold_slack_ns,-0.023268
pce_tile,period_ns,1
pce_tile,power_mw,45.852
pce_tile,setup_slack_ns,-0.087766
pce_tile,synth_cells,12239
pce_tile,timed_endpoints,21857
pce_tile,wire_length_um,277697
