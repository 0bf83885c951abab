name,figure,value
chambray_pce,bench_max_latency_cycles,33
chambray_pce,bench_sustained_keys_per_kcycle,1000
chambray_pce,cell_area_um2,4041.58
chambray_pce,core_area_um2,226552
chambray_pce,die_area_um2,227934
chambray_pce,excepted_endpoints,2212
chambray_pce,exceptions,20
chambray_pce,hold_slack_ns,0.00545
chambray_pce,max_delays_ns,16
chambray_pce,multicycles,19
chambray_pce,period_ns,1
chambray_pce,power_mw,343.557
chambray_pce,setup_slack_ns,0.059926
chambray_pce,strip_aspect_ratio,4.99722
chambray_pce,synth_cells,19007
chambray_pce,timed_endpoints,43140
chambray_pce,wire_length_um,1.43376e+06
pce_tile,bench_max_latency_cycles,33
pce_tile,bench_sustained_keys_per_kcycle,1000
pce_tile,cell_area_um2,2432.7
pce_tile,core_area_um2,17153.3
pce_tile,die_area_um2,17438.4
pce_tile,excepted_endpoints,2816
pce_tile,exceptions,3
pce_tile,hold_slack_ns,0.005863
pce_tile,period_ns,1
pce_tile,power_mw,41.6788
pce_tile,setup_slack_ns,0.028328
pce_tile,synth_cells,12172
pce_tile,timed_endpoints,20539
pce_tile,wire_length_um,167838
