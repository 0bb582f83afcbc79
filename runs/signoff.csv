name,figure,value
edelweiss,bench_field_cycles,38839
edelweiss,cell_area_um2,550226
edelweiss,core_area_um2,2.58365e+06
edelweiss,die_area_um2,2.72896e+06
edelweiss,excepted_endpoints,576
edelweiss,exceptions,18
edelweiss,hold_slack_ns,0.086293
edelweiss,max_delays_ns,78.4175
edelweiss,period_ns,8.4175
edelweiss,power_mw,37.967
edelweiss,setup_slack_ns,0.533917
edelweiss,synth_cells,29240
edelweiss,timed_endpoints,16270
edelweiss,wire_length_um,2.26706e+06
