source flow/setup.tcl
source flow/report.tcl
load_stage final 1
set block [ord::get_db_block]

# PARASITICS
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
    read_spef $::env(ECO_SPEF)
} else {
    extract_parasitics -ext_model_file $rcx_rules -for_timing
}

# EDITS
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
    source $::env(ECO_EDITS)
}
repair_timing -setup -setup_margin $setup_margin
set_macro_hold_margin $macro_hold_margin
repair_timing -hold -hold_margin $hold_margin
set_macro_hold_margin 0

# Cells that stand still keep their place and wires. Only new, resized and
# moved cells are legalized, and their nets are routed again.
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr changed
        }
    }
}
puts "eco: $changed nets routed again"
global_route -end_incremental

# ROUTE
detailed_route -output_drc $build/reports/eco_drc.rpt -or_seed $route_seed -verbose 1
for {set round 0} {$round < $antenna_rounds} {incr round} {
    if {[check_antennas -report_file $build/reports/eco_antennas.rpt] == 0} break
    repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
    detailed_route -output_drc $build/reports/eco_drc.rpt -or_seed $route_seed -verbose 1
}
filler_placement $fill_cells
global_connect

write_db $build/eco.odb
write_def $build/eco.def
write_verilog -remove_cells $fill_cells $build/eco.v
extract_parasitics -ext_model_file $rcx_rules
report_stage eco
