name,figure,value
edelweiss,bench_field_cycles,38839
edelweiss,cell_area_um2,536005
edelweiss,core_area_um2,2.58365e+06
edelweiss,die_area_um2,2.72896e+06
edelweiss,excepted_endpoints,576
edelweiss,exceptions,18
edelweiss,hold_slack_ns,0.06885
edelweiss,max_delays_ns,78.4175
edelweiss,period_ns,8.4175
edelweiss,power_mw,27.8617
edelweiss,setup_slack_ns,0.868861
edelweiss,synth_cells,29041
edelweiss,timed_endpoints,16380
edelweiss,wire_length_um,2.22204e+06
edelweiss_uhd,bench_field_cycles,38839
edelweiss_uhd,cell_area_um2,543039
edelweiss_uhd,core_area_um2,3.65565e+06
edelweiss_uhd,die_area_um2,3.82812e+06
edelweiss_uhd,excepted_endpoints,584
edelweiss_uhd,exceptions,18
edelweiss_uhd,hold_slack_ns,0.07482
edelweiss_uhd,max_delays_ns,80.101
edelweiss_uhd,period_ns,10.101
edelweiss_uhd,power_mw,26.4411
edelweiss_uhd,setup_slack_ns,1.68843
edelweiss_uhd,synth_cells,29214
edelweiss_uhd,timed_endpoints,16657
edelweiss_uhd,wire_length_um,2.33497e+06
