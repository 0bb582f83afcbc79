source flow/setup.tcl
source flow/report.tcl
load_stage route 1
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
global_route -start_incremental
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
    source $::env(ECO_EDITS)
}
# Hold repair may size a buffer into a delay cell whose weak output then drives
# a long net, which only the extracted wires show (one drove the data inputs of
# both est4 macros over their slew limit), so the design rules come first.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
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

write_db $build/eco.odb

# REPORTS
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[lindex [dict get $before $name] 0] ne [$inst getMaster]} {
        incr resized
    }
}
puts "eco: $added cells added, $resized resized, [detailed_route_num_drvs] violations left"
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_stage eco
