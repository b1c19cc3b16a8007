level,run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
das_fiber,first_place,synthesis LANES=2,0.15,,,,,587133
das_fiber,first_place,synthesis LANES=1,0.11,,,,,383410
das_fiber,first_place,placement,0.473,0.000,-0.686,0.099,,712440
das_fiber,first_place_unsplit,placement,0.540,0.000,-0.673,0.099,,702313
das_fiber,first_route,synthesis at 6 ns,0.334,,,,,596945
das_fiber,first_route,placement,0.533,0.000,-0.678,0.098,,711049
das_fiber,first_route,cts,0.530,0.000,0.100,,,735035
das_fiber,first_route,global route,0.520,0.000,0.080,0,,738190
das_fiber,first_route,detailed route,0.550,0.000,0.080,0,0,738190
das_fiber,first_route,final slow func,0.402,0.000,0.152,0,0,738190
das_fiber,first_route,final fast func,2.968,0.000,0.057,0,0,738190
das_fiber,first_route,final slow shift,0.243,0.000,0.152,0,0,738190
das_fiber,first_route,final fast shift,5.038,0.000,0.066,0,0,738190
das_top,place_repair_only,placement,0.666,0.000,0.009,,,195135
das_top,place_lane_limit,placement,0.481,0.000,0.009,,,228921
das_top,first_place,placement,0.900,0.000,0.009,,,153625
das_fiber,port_buffers,placement,-0.132,-1.048,-0.685,,,695557
das_fiber,port_buffers,cts,0.570,0.000,0.100,,,719736
das_fiber,port_buffers,global route,0.590,0.000,0.100,0,,722313
das_fiber,port_buffers,detailed route,0.600,0.000,0.080,0,0,722313
das_fiber,port_buffers,final slow func,0.587,0.000,0.201,0,0,722313
das_fiber,port_buffers,final fast func,2.421,0.000,0.077,0,0,722313
das_fiber,port_buffers,final slow shift,0.795,0.000,0.319,0,0,722313
das_fiber,port_buffers,final fast shift,5.176,0.000,0.098,0,0,722313
das_top,first_route,placement,1.003,0.000,0.281,,,177472
das_top,first_route,cts,0.93,0.00,0.10,,,182783
das_top,first_route,global route,0.96,0.00,0.10,0,,188984
das_top,first_route,detailed route,1.04,0.00,0.09,0,0,188984
das_top,first_route,final,1.021,0.000,0.116,0,0,188984
das_top,first_route,final flat,1.226,,0.049,0,0,188984
das_fiber,clock_fanout,cts,0.510,0.000,0.100,,,720536
das_fiber,clock_fanout,global route,0.480,0.000,0.100,0,,722997
das_fiber,clock_fanout,detailed route,0.500,0.000,0.070,0,0,722997
das_fiber,clock_fanout,final slow func,0.408,0.000,0.231,0,0,722997
das_fiber,clock_fanout,final fast func,2.417,0.000,0.042,0,0,722997
das_fiber,clock_fanout,final slow shift,2.332,0.000,0.330,0,0,722997
das_fiber,clock_fanout,final fast shift,5.751,0.000,0.098,0,0,722997
das_fiber,routed_hold,placement,0.542,0.000,-0.684,,,694988
das_fiber,routed_hold,cts,0.560,0.000,0.100,,,719861
das_fiber,routed_hold,global route,0.570,0.000,0.100,0,,722487
das_fiber,routed_hold,detailed route,0.540,0.000,0.130,0,0,724664
das_fiber,routed_hold,final slow func,0.526,0.000,0.378,0,0,724664
das_fiber,routed_hold,final fast func,2.430,0.000,0.124,0,0,724664
das_fiber,routed_hold,final slow shift,2.650,0.000,0.378,0,0,724664
das_fiber,routed_hold,final fast shift,5.885,0.000,0.124,0,0,724664
das_top,signoff_3,sign-off,0.912,,0.102,0,0,187103
das_fiber,release_1_0,sign-off,0.516,,0.121,0,0,724795
das_top,release_1_0,sign-off,0.793,,0.126,0,0,187473
das_fiber,release_1_1,sign-off,0.467,,0.121,0,0,731404
das_top,release_1_1,sign-off,0.704,,0.139,0,0,188780
das_fiber,release_1_1,fill extraction slow setup,0.328,,,,,
das_fiber,release_1_1,fill extraction fast hold,,,0.127,,,
das_top,release_1_1,fill extraction slow setup,0.515,,,,,
das_top,release_1_1,fill extraction fast hold,,,0.087,,,
das_fiber,release_1_1_after,sign-off,0.467,,0.121,0,0,731405
das_top,release_1_1_after,sign-off,0.704,,0.139,0,0,188785
das_fiber,release_1_2,sign-off,0.467,,0.121,0,0,731405
das_top,release_1_2,sign-off,0.705,,0.139,0,0,188785
das_fiber,release_2_0_rollin,sign-off,0.331,,0.115,0,0,739849
das_top,release_2_0_rollin,sign-off,0.762,,0.097,0,0,188950
das_fiber,release_2_0_lever1,sign-off,0.163,,0.117,0,0,759380
das_fiber,release_2_0_levers123,sign-off,0.248,,0.099,0,0,755930
das_fiber,release_2_0_levers123_outline,sign-off,0.248,,0.117,0,0,754870
das_fiber,release_2_0,sign-off,0.422,,0.118,0,0,746880
das_top,release_2_0,sign-off,1.063,,0.115,0,0,161350
das_fiber,release_2_0,fill extraction slow setup,0.217,,,,,
das_fiber,release_2_0,fill extraction fast hold,,,0.119,,,
das_top,release_2_0,fill extraction slow setup,0.759,,,,,
das_top,release_2_0,fill extraction fast hold,,,0.085,,,
das_fiber,release_2_0_pins,sign-off,0.534,,0.120,0,0,745757
das_top,release_2_0_pins,sign-off,1.173,,0.111,0,0,162229
das_fiber,release_2_0_pins,fill extraction slow setup,0.297,,,,,
das_fiber,release_2_0_pins,fill extraction fast hold,,,0.121,,,
das_top,release_2_0_pins,fill extraction slow setup,1.019,,,,,
das_top,release_2_0_pins,fill extraction fast hold,,,0.092,,,
das_fiber,release_2_1_first,sign-off,-0.152,,0.103,0,0,761490
das_fiber,release_2_1,sign-off,0.427,,0.116,0,0,755910
das_top,release_2_1,sign-off,0.950,,0.099,0,0,162075
