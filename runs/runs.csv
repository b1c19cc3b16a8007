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
