source flow/setup.tcl
read_db $build/final.odb
set corner $::env(CORNER)
set views $build/views
read_spef $views/${design}_$corner.spef

# CONSTRAINTS
# Each corner gets its own file, written with that corner's Liberty alone, so
# that set_driving_cell can name no other corner's library. The port budgets
# count from the registers' mean clock arrival at this corner.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
write_sdc $views/${design}_$corner.sdc
