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
