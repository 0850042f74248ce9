name,figure,value
gse_tile,bench_cycles_per_atom,2
gse_tile,bench_workload_start_ns,30491
gse_tile,cell_area_um2,8043.14
gse_tile,core_area_um2,13509.7
gse_tile,die_area_um2,13808.7
gse_tile,excepted_endpoints,2308
gse_tile,exceptions,10
gse_tile,hold_slack_ns,0.001962
gse_tile,max_delays_ns,1.04
gse_tile,period_ns,0.74
gse_tile,power_mw,45.4629
gse_tile,setup_slack_ns,0.001993
gse_tile,synth_cells,52807
gse_tile,timed_endpoints,30542
gse_tile,wire_length_um,306488
vallenar_gse,bench_cycles_per_atom,2
vallenar_gse,bench_workload_start_ns,30491
vallenar_gse,cell_area_um2,12544.5
vallenar_gse,core_area_um2,268599
vallenar_gse,die_area_um2,270905
vallenar_gse,excepted_endpoints,3008
vallenar_gse,exceptions,12
vallenar_gse,hold_slack_ns,0.002545
vallenar_gse,max_delays_ns,1.18
vallenar_gse,period_ns,0.74
vallenar_gse,power_mw,804.204
vallenar_gse,setup_slack_ns,0.009603
vallenar_gse,synth_cells,70843
vallenar_gse,timed_endpoints,69244
vallenar_gse,wire_length_um,792354
