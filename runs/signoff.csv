name,figure,value
edelweiss,bench_field_cycles,38839
edelweiss,cell_area_um2,657466
edelweiss,core_area_um2,2.81362e+06
edelweiss,die_area_um2,2.96514e+06
edelweiss,excepted_endpoints,576
edelweiss,exceptions,18
edelweiss,hold_slack_ns,0.084303
edelweiss,max_delays_ns,78.4175
edelweiss,period_ns,8.4175
edelweiss,power_mw,38.38
edelweiss,setup_slack_ns,0.576236
edelweiss,synth_cells,36957
edelweiss,timed_endpoints,18671
edelweiss,wire_length_um,2.83379e+06
