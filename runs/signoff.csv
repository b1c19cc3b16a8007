name,figure,value
das_fiber,bench_fiber_channels_per_cycle,2
das_fiber,cell_area_um2,755910
das_fiber,core_area_um2,1.66756e+06
das_fiber,die_area_um2,1.66884e+06
das_fiber,excepted_endpoints,3340
das_fiber,exceptions,12
das_fiber,hold_slack_ns,0.11587
das_fiber,max_delays_ns,8
das_fiber,period_ns,8
das_fiber,power_mw,77.2682
das_fiber,setup_slack_ns,0.427038
das_fiber,synth_cells,36605
das_fiber,timed_endpoints,28435
das_fiber,wire_length_um,2.18049e+06
das_fiber-eco1,bench_fiber_channels_per_cycle,2
das_fiber-eco1,cell_area_um2,731405
das_fiber-eco1,core_area_um2,1.66756e+06
das_fiber-eco1,die_area_um2,1.66884e+06
das_fiber-eco1,excepted_endpoints,3308
das_fiber-eco1,exceptions,12
das_fiber-eco1,hold_slack_ns,0.12098
das_fiber-eco1,max_delays_ns,8
das_fiber-eco1,period_ns,8
das_fiber-eco1,power_mw,89.1952
das_fiber-eco1,setup_slack_ns,0.467391
das_fiber-eco1,synth_cells,35312
das_fiber-eco1,timed_endpoints,28044
das_fiber-eco1,wire_length_um,1.94243e+06
das_fiber-extra,bench_fiber_channels_per_cycle,2
das_fiber-extra,cell_area_um2,746876
das_fiber-extra,core_area_um2,1.66756e+06
das_fiber-extra,die_area_um2,1.66884e+06
das_fiber-extra,excepted_endpoints,3342
das_fiber-extra,exceptions,12
das_fiber-extra,hold_slack_ns,0.117909
das_fiber-extra,max_delays_ns,8
das_fiber-extra,period_ns,8
das_fiber-extra,power_mw,79.0062
das_fiber-extra,setup_slack_ns,0.422406
das_fiber-extra,synth_cells,36059
das_fiber-extra,timed_endpoints,28260
das_fiber-extra,wire_length_um,2.15449e+06
das_top,bench_fiber_channels_per_cycle,2
das_top,cell_area_um2,162075
das_top,core_area_um2,7.71772e+06
das_top,die_area_um2,7.76281e+06
das_top,excepted_endpoints,1662
das_top,exceptions,12
das_top,hold_slack_ns,0.098984
das_top,max_delays_ns,48
das_top,period_ns,8
das_top,power_mw,332.015
das_top,setup_slack_ns,0.950326
das_top,synth_cells,5002
das_top,timed_endpoints,8384
das_top,wire_length_um,1.60745e+06
das_top-eco1,bench_fiber_channels_per_cycle,2
das_top-eco1,cell_area_um2,188785
das_top-eco1,core_area_um2,7.71772e+06
das_top-eco1,die_area_um2,7.76281e+06
das_top-eco1,excepted_endpoints,1662
das_top-eco1,exceptions,12
das_top-eco1,hold_slack_ns,0.138602
das_top-eco1,max_delays_ns,48
das_top-eco1,period_ns,8
das_top-eco1,power_mw,383.297
das_top-eco1,setup_slack_ns,0.704985
das_top-eco1,synth_cells,4990
das_top-eco1,timed_endpoints,8382
das_top-eco1,wire_length_um,1.61615e+06
das_top-extra,bench_fiber_channels_per_cycle,2
das_top-extra,cell_area_um2,161355
das_top-extra,core_area_um2,7.71772e+06
das_top-extra,die_area_um2,7.76281e+06
das_top-extra,excepted_endpoints,1662
das_top-extra,exceptions,12
das_top-extra,hold_slack_ns,0.115445
das_top-extra,max_delays_ns,48
das_top-extra,period_ns,8
das_top-extra,power_mw,339.047
das_top-extra,setup_slack_ns,1.06301
das_top-extra,synth_cells,4987
das_top-extra,timed_endpoints,8384
das_top-extra,wire_length_um,1.60658e+06
