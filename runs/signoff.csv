name,figure,value
edelweiss,bench_field_cycles,38839
edelweiss,cell_area_um2,538461
edelweiss,core_area_um2,2.58365e+06
edelweiss,die_area_um2,2.72896e+06
edelweiss,excepted_endpoints,7980
edelweiss,exceptions,17
edelweiss,hold_slack_ns,0.091357
edelweiss,max_delays_ns,78.4175
edelweiss,period_ns,8.4175
edelweiss,power_mw,27.8975
edelweiss,setup_slack_ns,0.710704
edelweiss,synth_cells,28958
edelweiss,timed_endpoints,20097
edelweiss,wire_length_um,2.27273e+06
edelweiss_uhd,bench_field_cycles,38839
edelweiss_uhd,cell_area_um2,543155
edelweiss_uhd,core_area_um2,3.65565e+06
edelweiss_uhd,die_area_um2,3.82812e+06
edelweiss_uhd,excepted_endpoints,8096
edelweiss_uhd,exceptions,17
edelweiss_uhd,hold_slack_ns,0.087913
edelweiss_uhd,max_delays_ns,80.101
edelweiss_uhd,period_ns,10.101
edelweiss_uhd,power_mw,26.3125
edelweiss_uhd,setup_slack_ns,1.50624
edelweiss_uhd,synth_cells,29146
edelweiss_uhd,timed_endpoints,20428
edelweiss_uhd,wire_length_um,2.33786e+06
