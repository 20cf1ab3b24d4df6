name,figure,value
goshenite,bench_burst_cycles,2176
goshenite,bench_latency_cycles,2888
goshenite,cell_area_um2,622642
goshenite,core_area_um2,2.72581e+06
goshenite,die_area_um2,2.79934e+06
goshenite,excepted_endpoints,1226
goshenite,exceptions,16
goshenite,hold_slack_ns,0.095001
goshenite,max_delays_ns,7.5
goshenite,period_ns,7.5
goshenite,power_mw,46.9457
goshenite,setup_slack_ns,0.193721
goshenite,synth_cells,38073
goshenite,timed_endpoints,18272
goshenite,wire_length_um,1.96695e+06
goshenite_eco1,bench_burst_cycles,2176
goshenite_eco1,bench_latency_cycles,2888
goshenite_eco1,cell_area_um2,622651
goshenite_eco1,core_area_um2,2.72581e+06
goshenite_eco1,die_area_um2,2.79934e+06
goshenite_eco1,excepted_endpoints,1226
goshenite_eco1,exceptions,16
goshenite_eco1,hold_slack_ns,0.095839
goshenite_eco1,max_delays_ns,7.5
goshenite_eco1,period_ns,7.5
goshenite_eco1,power_mw,46.9457
goshenite_eco1,setup_slack_ns,0.198979
goshenite_eco1,synth_cells,38011
goshenite_eco1,timed_endpoints,18272
goshenite_eco1,wire_length_um,1.96715e+06
goshenite_r2,bench_burst_cycles,2176
goshenite_r2,bench_latency_cycles,3387
goshenite_r2,cell_area_um2,778880
goshenite_r2,core_area_um2,3.08218e+06
goshenite_r2,die_area_um2,3.16037e+06
goshenite_r2,excepted_endpoints,1302
goshenite_r2,exceptions,16
goshenite_r2,hold_slack_ns,0.1012
goshenite_r2,max_delays_ns,7.5
goshenite_r2,period_ns,7.5
goshenite_r2,power_mw,45.465
goshenite_r2,setup_slack_ns,0.374922
goshenite_r2,synth_cells,47194
goshenite_r2,timed_endpoints,23344
goshenite_r2,wire_length_um,3.67372e+06
goshenite_s150,bench_burst_cycles,2176
goshenite_s150,bench_latency_cycles,2959
goshenite_s150,cell_area_um2,633211
goshenite_s150,core_area_um2,2.72581e+06
goshenite_s150,die_area_um2,2.79934e+06
goshenite_s150,excepted_endpoints,1236
goshenite_s150,exceptions,16
goshenite_s150,hold_slack_ns,0.035898
goshenite_s150,max_delays_ns,6.666
goshenite_s150,period_ns,6.666
goshenite_s150,power_mw,46.8236
goshenite_s150,setup_slack_ns,0.129432
goshenite_s150,synth_cells,38003
goshenite_s150,timed_endpoints,19758
goshenite_s150,wire_length_um,2.23397e+06
