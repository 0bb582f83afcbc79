source flow/setup.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# One corner is loaded, so the model holds that corner's delays alone.
extract_parasitics -ext_model_file $rcx_rules
set corner $::env(CORNER)
write_timing_model -corner $corner -library_name ${design}_$corner $build/views/${design}_$corner.lib
