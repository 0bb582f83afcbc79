source flow/setup.tcl
read_db $build/final.odb
set corner $::env(CORNER)
set views $build/views
read_spef $views/${design}_$corner.spef

# CONSTRAINTS
# The model would count the inputs' driving cell into every arc, so its
# constraints are the functional ones without set_driving_cell.
set channel [open $func_sdc]
set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $channel] ""]
close $channel
set model_sdc $build/timing_model_$corner.sdc
set channel [open $model_sdc w]
puts -nonewline $channel $constraints
close $channel
set ::clock_tree_built 1
read_constraints $model_sdc
set_propagated_clock [all_clocks]

# MODEL
write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib
