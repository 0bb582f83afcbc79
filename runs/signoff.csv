name,figure,value
edelweiss,bench_field_cycles,38839
edelweiss,cell_area_um2,797117
edelweiss,core_area_um2,3.08105e+06
edelweiss,die_area_um2,3.23955e+06
edelweiss,excepted_endpoints,576
edelweiss,exceptions,18
edelweiss,hold_slack_ns,0.102221
edelweiss,max_delays_ns,78.4175
edelweiss,period_ns,8.4175
edelweiss,power_mw,41.4137
edelweiss,setup_slack_ns,0.841991
edelweiss,synth_cells,47557
edelweiss,timed_endpoints,20897
edelweiss,wire_length_um,3.36562e+06
