name,figure,value
das_fiber,bench_fiber_channels_per_cycle,2
das_fiber,cell_area_um2,724664
das_fiber,core_area_um2,1.66756e+06
das_fiber,die_area_um2,1.66884e+06
das_fiber,excepted_endpoints,3306
das_fiber,exceptions,12
das_fiber,hold_slack_ns,0.104609
das_fiber,max_delays_ns,8
das_fiber,period_ns,8
das_fiber,power_mw,89.3371
das_fiber,setup_slack_ns,0.508598
das_fiber,synth_cells,35102
das_fiber,timed_endpoints,28040
das_fiber,wire_length_um,1.92938e+06
