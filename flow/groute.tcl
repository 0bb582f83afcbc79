source flow/setup.tcl
source flow/report.tcl
load_stage cts 1

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/groute_congestion.rpt

# REPAIR
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
set_macro_hold_margin $macro_hold_margin
repair_timing -hold -hold_margin $hold_margin
set_macro_hold_margin 0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/groute_congestion.rpt

# ANTENNAS
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
check_antennas -report_file $build/reports/groute_antennas.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_stage groute
report_clock_tree groute

write_db $build/groute.odb
