name,figure,value
edelweiss,bench_field_cycles,38839
edelweiss,cell_area_um2,543729
edelweiss,core_area_um2,2.58365e+06
edelweiss,die_area_um2,2.72896e+06
edelweiss,excepted_endpoints,576
edelweiss,exceptions,18
edelweiss,hold_slack_ns,0.086753
edelweiss,max_delays_ns,78.4175
edelweiss,period_ns,8.4175
edelweiss,power_mw,28.3378
edelweiss,setup_slack_ns,0.896744
edelweiss,synth_cells,28990
edelweiss,timed_endpoints,16382
edelweiss,wire_length_um,2.27409e+06
