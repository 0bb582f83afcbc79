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
edelweiss-eco,bench_field_cycles,38839
edelweiss-eco,cell_area_um2,543729
edelweiss-eco,core_area_um2,2.58365e+06
edelweiss-eco,die_area_um2,2.72896e+06
edelweiss-eco,excepted_endpoints,576
edelweiss-eco,exceptions,18
edelweiss-eco,hold_slack_ns,0.086784
edelweiss-eco,max_delays_ns,78.4175
edelweiss-eco,period_ns,8.4175
edelweiss-eco,power_mw,28.34
edelweiss-eco,setup_slack_ns,0.748262
edelweiss-eco,synth_cells,29041
edelweiss-eco,timed_endpoints,16380
edelweiss-eco,wire_length_um,2.27531e+06
