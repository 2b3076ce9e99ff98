name,figure,value
chandalar_rxe,bench_aw_lag_cycles,-1
chandalar_rxe,bench_completion_interval_cycles,1
chandalar_rxe,bench_ingress_gbps,1126.5
chandalar_rxe,bench_latency_cycles,8
chandalar_rxe,bench_release_interval_cycles,18
chandalar_rxe,cell_area_um2,11852.9
chandalar_rxe,core_area_um2,30303.8
chandalar_rxe,die_area_um2,31106
chandalar_rxe,excepted_endpoints,0
chandalar_rxe,exceptions,4
chandalar_rxe,hold_slack_ns,0.002021
chandalar_rxe,period_ns,0.909
chandalar_rxe,power_mw,77.7854
chandalar_rxe,setup_slack_ns,0.0373
chandalar_rxe,synth_cells,63548
chandalar_rxe,timed_endpoints,71725
chandalar_rxe,wire_length_um,807042
chandalar_rxe_eco,bench_aw_lag_cycles,-1
chandalar_rxe_eco,bench_completion_interval_cycles,1
chandalar_rxe_eco,bench_ingress_gbps,1126.5
chandalar_rxe_eco,bench_latency_cycles,8
chandalar_rxe_eco,cell_area_um2,11378
chandalar_rxe_eco,core_area_um2,30303.8
chandalar_rxe_eco,die_area_um2,31106
chandalar_rxe_eco,excepted_endpoints,0
chandalar_rxe_eco,exceptions,4
chandalar_rxe_eco,hold_slack_ns,0.001201
chandalar_rxe_eco,period_ns,0.909
chandalar_rxe_eco,power_mw,76.8199
chandalar_rxe_eco,setup_slack_ns,0.008795
chandalar_rxe_eco,synth_cells,60442
chandalar_rxe_eco,timed_endpoints,69613
chandalar_rxe_eco,wire_length_um,778309
