set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
set_dont_use $::env(DONT_USE_CELLS)

# DESIGN
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set parameter_options {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameter_options -parameter $parameter
}
read_rtl -top $::env(DESIGN) {*}$parameter_options {*}$::env(RTL_FILES)
link_design $::env(DESIGN)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

synthesize -stages $::env(STAGES)
write_netlist $::env(NETLIST)

# REPORTS
set reports $::env(REPORTS)
report_results > $reports/synth_results.rpt
report_cell_usage -flat > $reports/synth_cells.rpt
report_checks -path_count 20 -format end > $reports/synth_paths.rpt
report_checks -path_count 3 > $reports/synth_worst.rpt

# SUMMARY
set usage [open $reports/synth_cells.rpt]
set cells 0
set buffers 0
set area 0.0
set macro_area 0.0
foreach line [split [read $usage] "\n"] {
    if {![regexp {^\s*(\d+)\s+([0-9.]+)\s+(\S+)\s*$} $line -> count cell_area cell] || $cell eq "cells"} continue
    incr cells $count
    set area [expr {$area + $cell_area}]
    if {[string match RM_IHPSG13_* $cell]} {
        set macro_area [expr {$macro_area + $cell_area}]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
        incr buffers $count
    }
}
close $usage
set summary [open $reports/synth.summary w]
puts $summary [format "cells %d buffers %d cells_without_buffers %d area %.0f cell_area %.0f macro_area %.0f" \
    $cells $buffers [expr {$cells - $buffers}] $area [expr {$area - $macro_area}] $macro_area]
close $summary
