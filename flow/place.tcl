source flow/setup.tcl
load_stage pdn

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_faults {}
set placed_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set store ""
    if {[string match $instance_prefix* $name]} {
        regexp {([^.\\]+)\\?\.u_macro$} $name -> store
    }
    if {![dict exists $macro_orientations $store]} {
        lappend macro_faults "$name is no store of the floorplan"
    } elseif {[$inst getOrient] ne [dict get $macro_orientations $store]} {
        lappend macro_faults "$name is turned [$inst getOrient], not [dict get $macro_orientations $store]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "$name reaches outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend macro_faults "$name at ($x, $y) is off the manufacturing grid"
    }
    foreach other $placed_macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend macro_faults "$name overlaps [$other getName]"
        }
    }
    lappend placed_macros $inst
}
if {[llength $macro_faults]} {
    error "place: [join $macro_faults {; }]"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

# CHECKS
with_output_to_variable findings {check_setup -verbose}
if {[string trim $findings] ne ""} {
    puts $findings
    error "place: the constraints leave endpoints or clocks open"
}

# PORTS AND TIES
# Each macro has a hundred or so tied inputs. A shared tie cell drives them
# over the whole macro edge and breaks the slew limit at the far pins, so
# every tied pin gets its own tie cell beside it.
buffer_ports
repair_tie_fanout -separation $tie_separation

# SPARES
source flow/spares.tcl

# A spare flop's clock pin is tied low, so the timer lists it as unclocked.
# Any other finding stops the stage.
with_output_to_variable findings {check_setup -verbose}
set open_items {}
set unclocked_spares 0
foreach line [split $findings "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $line]} continue
    if {[regexp {^spare_\S+_dfrbp_1_\d+/CLK$} $line]} {
        incr unclocked_spares
        continue
    }
    lappend open_items $line
}
if {[llength $open_items]} {
    puts $findings
    error "place: the spare cells leave endpoints or clocks open"
}
puts "place: $unclocked_spares spare flops have their clock tied low"

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_supply_pins

# REPORTS
estimate_parasitics -placement
source flow/report.tcl
report_stage place

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
