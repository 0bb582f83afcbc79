source flow/setup.tcl
read_db $build/final.odb
set views $build/views

# ABSTRACT
write_abstract_lef $views/$design.lef

# NETLIST AND CONSTRAINTS
write_verilog -remove_cells $fill_cells $views/$design.v
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
write_sdc $views/$design.sdc

# PARASITICS
extract_parasitics -ext_model_file $rcx_rules
write_spef $views/$design.spef
