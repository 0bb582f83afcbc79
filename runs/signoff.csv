name,figure,value
edelweiss,bench_field_cycles,38839
edelweiss,cell_area_um2,798877
edelweiss,core_area_um2,3.08105e+06
edelweiss,die_area_um2,3.23955e+06
edelweiss,excepted_endpoints,576
edelweiss,exceptions,18
edelweiss,hold_slack_ns,0.078994
edelweiss,max_delays_ns,78.4175
edelweiss,period_ns,8.4175
edelweiss,power_mw,42.1424
edelweiss,setup_slack_ns,0.842085
edelweiss,synth_cells,47557
edelweiss,timed_endpoints,20897
edelweiss,wire_length_um,3.28208e+06
