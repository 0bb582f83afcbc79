source flow/setup.tcl
load_stage pdn

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

# CHECKS
with_output_to_variable findings {check_setup -verbose}
if {[string trim $findings] ne ""} {
    puts $findings
    error "place: the constraints leave endpoints or clocks open"
}

# PORTS AND TIES
# Each macro has a hundred or so tied inputs. A shared tie cell drives them
# over the whole macro edge and breaks the slew limit at the far pins, so
# every tied pin gets its own tie cell beside it.
buffer_ports
repair_tie_fanout -separation $tie_separation

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source flow/report.tcl
report_stage place

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
