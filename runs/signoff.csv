name,figure,value
goshenite,bench_burst_cycles,2176
goshenite,bench_latency_cycles,2888
goshenite,cell_area_um2,622087
goshenite,core_area_um2,2.69637e+06
goshenite,die_area_um2,2.7695e+06
goshenite,excepted_endpoints,1202
goshenite,exceptions,16
goshenite,hold_slack_ns,0.095092
goshenite,max_delays_ns,7.5
goshenite,period_ns,7.5
goshenite,power_mw,46.6396
goshenite,setup_slack_ns,0.229065
goshenite,synth_cells,37907
goshenite,timed_endpoints,18262
goshenite,wire_length_um,1.94652e+06
