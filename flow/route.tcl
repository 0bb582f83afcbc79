source flow/setup.tcl
source flow/report.tcl
load_stage groute 1

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt -or_seed $route_seed -verbose 1

# ANTENNAS
# Long nets that the router moved can break the antenna rules again, so each
# round of diodes is followed by another detailed route.
for {set round 0} {$round < $antenna_rounds} {incr round} {
    if {[check_antennas -report_file $build/reports/route_antennas.rpt] == 0} break
    repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
    detailed_route -output_drc $build/reports/route_drc.rpt -or_seed $route_seed -verbose 1
}

write_db $build/route.odb

# REPORTS
# Extraction drops the router's patches, so it follows the write.
set violations [detailed_route_num_drvs]
puts "route: $violations violations left"
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_stage route
