source flow/settings.tcl
source tests/views/port_checks.tcl
set corner $::env(CORNER)

# ROUTED BLOCK
set list_file [open $macro_list]
set macros [split [string trim [read $list_file]] "\n"]
close $list_file
read_liberty [dict get $cell_libs $corner]
foreach macro $macros {
    read_liberty $macro_dir/lib/${macro}_[dict get $macro_corners $corner].lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $design
read_spef $::env(VIEWS_SPEF)

# LIBRARIES OF THE CORNER
# The corner's constraints view may name these alone, and its driving cell
# must be found among them.
foreach library [get_libs *] {
    puts "VIEWS LIBRARY [get_name $library]"
}
foreach cell [get_lib_cells */$::env(VIEWS_DRIVER)] {
    puts "VIEWS DRIVER [get_name [get_property $cell library]] [get_name $cell]"
}

# The port budgets count from the registers' mean clock arrival, as in sign-off.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

report_port_checks
puts "VIEWS END"
