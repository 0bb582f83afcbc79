source flow/setup.tcl
load_stage place

# CLOCK TREE
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] \
    -sink_clustering_size $cts_cluster_size -max_slew $cts_sink_slew -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# PORT BUDGETS
# The port delays count from the registers' mean clock arrival, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/report.tcl

# REPAIR
repair_timing -setup -setup_margin $setup_margin
set_macro_hold_margin $macro_hold_margin
repair_timing -hold -hold_margin $hold_margin
set_macro_hold_margin 0
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage cts
set early [report_clock_tree cts]
if {$early > $macro_early_limit} {
    error [format "cts: a macro is clocked %.3f ns before the registers, over the plan's %.1f ns" $early $macro_early_limit]
}

write_db $build/cts.odb
