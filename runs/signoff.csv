name,figure,value
goshenite,bench_burst_cycles,2176
goshenite,bench_latency_cycles,2888
goshenite,cell_area_um2,622205
goshenite,core_area_um2,2.72581e+06
goshenite,die_area_um2,2.79934e+06
goshenite,excepted_endpoints,1210
goshenite,exceptions,16
goshenite,hold_slack_ns,0.091451
goshenite,max_delays_ns,7.5
goshenite,period_ns,7.5
goshenite,power_mw,46.7713
goshenite,setup_slack_ns,0.210593
goshenite,synth_cells,37830
goshenite,timed_endpoints,18266
goshenite,wire_length_um,1.95488e+06
goshenite_eco1,bench_burst_cycles,2176
goshenite_eco1,bench_latency_cycles,2888
goshenite_eco1,cell_area_um2,622261
goshenite_eco1,core_area_um2,2.72581e+06
goshenite_eco1,die_area_um2,2.79934e+06
goshenite_eco1,excepted_endpoints,1210
goshenite_eco1,exceptions,16
goshenite_eco1,hold_slack_ns,0.092055
goshenite_eco1,max_delays_ns,7.5
goshenite_eco1,period_ns,7.5
goshenite_eco1,power_mw,46.771
goshenite_eco1,setup_slack_ns,0.210568
goshenite_eco1,synth_cells,38199
goshenite_eco1,timed_endpoints,18266
goshenite_eco1,wire_length_um,1.95639e+06
goshenite_r2,bench_burst_cycles,2176
goshenite_r2,bench_latency_cycles,3387
goshenite_r2,cell_area_um2,783042
goshenite_r2,core_area_um2,3.08218e+06
goshenite_r2,die_area_um2,3.16037e+06
goshenite_r2,excepted_endpoints,1278
goshenite_r2,exceptions,16
goshenite_r2,hold_slack_ns,0.097629
goshenite_r2,max_delays_ns,7.5
goshenite_r2,period_ns,7.5
goshenite_r2,power_mw,46.3242
goshenite_r2,setup_slack_ns,0.252029
goshenite_r2,synth_cells,46983
goshenite_r2,timed_endpoints,23334
goshenite_r2,wire_length_um,3.69481e+06
goshenite_s150,bench_burst_cycles,2176
goshenite_s150,bench_latency_cycles,2959
goshenite_s150,cell_area_um2,633336
goshenite_s150,core_area_um2,2.72581e+06
goshenite_s150,die_area_um2,2.79934e+06
goshenite_s150,excepted_endpoints,1212
goshenite_s150,exceptions,16
goshenite_s150,hold_slack_ns,0.099627
goshenite_s150,max_delays_ns,6.666
goshenite_s150,period_ns,6.666
goshenite_s150,power_mw,46.6573
goshenite_s150,setup_slack_ns,0.095663
goshenite_s150,synth_cells,37891
goshenite_s150,timed_endpoints,19748
goshenite_s150,wire_length_um,2.21103e+06
