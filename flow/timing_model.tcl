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

# CROSSINGS
# The model carries no exception that ends on a clock, so the bound on the clk
# to pclk crossing would turn into setup and hold checks of scan_en against
# pclk. Its pclk loads are scan enables that scan_en alone drives, so their
# checks are disabled here instead, and the crossing stays bounded inside the
# block.
set crossing_loads {}
foreach path [find_timing_paths -from [get_ports scan_en] -to [get_clocks pclk] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend crossing_loads [get_property $path endpoint]
}
foreach pin $crossing_loads {
    set sources [lmap source [get_fanin -to $pin -startpoints_only] { get_full_name $source }]
    if {$sources ne "scan_en"} {
        error "timing model: [get_full_name $pin] in the pclk domain is driven from $sources, not scan_en alone"
    }
}
foreach pin $crossing_loads {
    set cell [get_property $pin instance]
    foreach clock_pin [get_pins -of_objects $cell -filter "is_clock && direction == input"] {
        set_disable_timing -from [get_property $clock_pin name] -to [get_property $pin name] $cell
    }
}
puts "timing model: [llength $crossing_loads] pclk loads of scan_en left out of its checks"

# MODEL
# The layout program's own timer settings come from the tools' hook.
if {[info exists ::env(TIMING_MODEL_HOOK)]} {
    source $::env(TIMING_MODEL_HOOK)
}
set model $views/${design}_$corner.lib
write_timing_model -corner $corner -library_name ${design}_$corner $model

# FOOTPRINT
# The writer gives the cell an area of its own, but the chip's tools take the
# area attribute for the block's footprint, so it is set to the die area of
# the routed database.
set die [[ord::get_db_block] getDieArea]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set die_area [expr {double([$die dx]) * [$die dy] / ($microns * $microns)}]
set channel [open $model]
set liberty [read $channel]
close $channel
set found [regsub -all -line {^(\s*area\s*:\s*)[-+0-9.eE]+(\s*;)} $liberty "\\1[format %.4f $die_area]\\2" liberty]
if {$found != 1} {
    error "timing model: $found area attributes in $model, not one"
}
set channel [open $model w]
puts -nonewline $channel $liberty
close $channel
puts "timing model: area [format %.4f $die_area] um2, the die area"
