source flow/setup.tcl
source flow/report.tcl
load_stage eco 1

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins

# DATABASE
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# PARASITICS
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage final
report_clock_tree final
