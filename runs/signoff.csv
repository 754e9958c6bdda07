name,figure,value
dasyure_eq,bench_burst_cycles,12998
dasyure_eq,bench_lanes,8
dasyure_eq,bench_update_cycles,88
dasyure_eq,bench_window_from_ns,958
dasyure_eq,bench_window_to_ns,148888
dasyure_eq,burst_cycles_over_bound,-298
dasyure_eq,cell_area_um2,15734.1
dasyure_eq,core_area_um2,36888.1
dasyure_eq,die_area_um2,37774
dasyure_eq,excepted_endpoints,459
dasyure_eq,exceptions,13
dasyure_eq,hold_slack_ns,0.010656
dasyure_eq,max_delays_ns,1.176
dasyure_eq,period_ns,1.176
dasyure_eq,power_mw,43.7973
dasyure_eq,setup_slack_ns,0.017088
dasyure_eq,synth_cells,115047
dasyure_eq,timed_endpoints,45376
dasyure_eq,update_cycles_over_bound,0
dasyure_eq,wire_length_um,666617
