source flow/setup.tcl
source flow/report.tcl

# FROZEN DATABASE
# The start is the routed database of the frozen design, read with the same
# constraints and wire model as its own finishing stage.
set frozen $::env(FROZEN_BUILD)
read_db $frozen/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Fill goes back in at the finish, as in the frozen flow.
remove_fillers

# Every start cell stays where it is. Only the new gates are legalized.
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
}

# OUTPUT REGISTER
# The flops are found by their register name, and each must drive its own
# out_data port through buffers alone.
proc output_flop {bit} {
    set found {}
    foreach inst [get_cells -quiet "u_output_stream.out_data\\\[$bit\\\]*"] {
        if {[get_property [get_lib_cells -of_objects $inst] is_sequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] flops for out_data\[$bit\], not one"
    }
    set flop [get_full_name [lindex $found 0]]
    set pin [get_pins -of_objects [get_nets -of_objects [get_ports "out_data\[$bit\]"]] -filter "direction==output"]
    for {set step 0} {$step < 4} {incr step} {
        set driver [get_cells -of_objects $pin]
        if {[get_full_name $driver] eq $flop} break
        if {![get_property [get_lib_cells -of_objects $driver] is_buffer]} {
            error "eco: out_data\[$bit\] is driven by [get_full_name $driver], not by a buffer or $flop"
        }
        set pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $driver -filter "direction==input"]] \
            -filter "direction==output"]
    }
    if {[get_full_name $driver] ne $flop} {
        error "eco: out_data\[$bit\] is not driven from $flop through buffers"
    }
    return $flop
}

proc d_net {flop} {
    return [get_full_name [get_nets -of_objects [get_pins $flop/D]]]
}

set new_cells {}
set touched_nets {}

proc add_cell {name master pins} {
    global new_cells touched_nets
    make_instance $name $master
    foreach {pin net} $pins {
        if {[get_nets -quiet $net] eq ""} {
            make_net $net
        }
        connect_pin $net $name/$pin
        lappend touched_nets $net
    }
    lappend new_cells $name
}

proc move_d_pin {flop net} {
    global touched_nets
    set old [d_net $flop]
    disconnect_pin $old $flop/D
    connect_pin $net $flop/D
    lappend touched_nets $old $net
}

# LIMITS
# A component x with sign s and next bit t overflows to the positive limit
# when s is 0 and t is 1, and to the negative limit when s is 1 and t is 0.
# The limited bit below the sign equals the sign, and each lower bit is
# (x AND NOT negative) OR positive. The overflow gates are of double drive
# and serve four or five bits each, since one gate of single drive for the
# eight mvy bits left 0.05 ns of setup missing at the slow corner.
proc limit_component {name sign_bit groups} {
    set sign_flop [output_flop $sign_bit]
    set next_flop [output_flop [expr {$sign_bit - 1}]]
    set sign [d_net $sign_flop]
    set next [d_net $next_flop]
    move_d_pin $next_flop $sign

    set group 0
    foreach bits $groups {
        set positive eco_${name}_positive_$group
        set not_negative eco_${name}_not_negative_$group
        add_cell eco_${name}_positive_gate_$group sg13g2_nor2b_2 [list A $sign B_N $next Y $positive]
        add_cell eco_${name}_negative_gate_$group sg13g2_nand2b_2 [list A_N $next B $sign Y $not_negative]
        foreach bit $bits {
            set flop [output_flop $bit]
            set value [d_net $flop]
            set limited eco_${name}_limited_$bit
            add_cell eco_${name}_limit_gate_$bit sg13g2_a21o_1 [list A1 $value A2 $not_negative B1 $positive X $limited]
            move_d_pin $flop $limited
        }
        incr group
    }
}

global_route -start_incremental

# mvx is out_data 31:21, mvy is out_data 20:11
limit_component mvx 31 {{29 28 27 26 25} {24 23 22 21}}
limit_component mvy 20 {{18 17 16 15} {14 13 12 11}}
puts "eco: [llength $new_cells] cells added"

# PLACEMENT
# Each new gate starts at the mean place of the output register flops that it
# serves, and legalization moves it to the nearest free sites.
foreach name $new_cells {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner eq $inst || ![dict exists $start_cells [$owner getName]]} continue
            lassign [$owner getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
global_connect
detailed_placement
check_placement -verbose

# ROUTING
# Only the nets whose pins changed lose their wires.
set touched_nets [lsort -unique $touched_nets]
foreach name $touched_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $touched_nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt -or_seed $route_seed -verbose 1
for {set round 0} {$round < $antenna_rounds} {incr round} {
    if {[check_antennas -report_file $build/reports/eco_antennas.rpt] == 0} break
    repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
    detailed_route -output_drc $build/reports/eco_drc.rpt -or_seed $route_seed -verbose 1
}

# START CELLS
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] master x y status
    if {[list $master $x $y] ne [list [$inst getMaster] {*}[$inst getLocation]]} {
        incr moved
    }
    $inst setPlacementStatus $status
}
set added [expr {[llength [$block getInsts]] - [dict size $start_cells]}]
puts "eco: $added cells added, $moved start cells moved, [detailed_route_num_drvs] violations left"
if {$moved} {
    error "eco: $moved start cells moved"
}

write_db $build/eco.odb
write_def $build/eco.def

# REPORTS
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_stage eco
set through [get_pins -of_objects [get_cells $new_cells] -filter "direction==output"]
report_checks -path_delay max -corner slow -through $through -group_path_count 5 -format full_clock_expanded \
    > $build/reports/eco_new_setup.rpt
report_checks -path_delay min -corner fast -through $through -group_path_count 5 -format full_clock_expanded \
    > $build/reports/eco_new_hold.rpt
