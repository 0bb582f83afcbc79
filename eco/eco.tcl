source flow/setup.tcl
source flow/report.tcl

# FROZEN DATABASE
# The start is the routed and filled database of release 1.4, read with the
# same constraints and wire model as its own finishing stage.
set frozen $::env(FROZEN_BUILD)
read_db $frozen/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set edits [expr {![info exists ::env(ECO_NO_EDITS)] || $::env(ECO_NO_EDITS) ne "1"}]

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# OUTPUT REGISTER
# The flops are found by their register name, and each must drive its own
# out_data port through buffers alone.
proc output_flop {bit} {
    global block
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
    return [$block findInst $flop]
}

proc d_net {flop} {
    return [[$flop findITerm D] getNet]
}

# FREE SPARES
# A spare is free while every input sits on a tie net of its group and its
# output is open. The nearest free spare of a kind is taken.
proc spare_free {inst} {
    if {![string match spare_* [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {$net eq "NULL" || ![string match spare_*_tie_* [$net getName]]} {
            return 0
        }
    }
    return 1
}

proc nearest_spare {kind x y} {
    global block taken
    set best "NULL"
    set best_distance 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_$kind"} continue
        if {[dict exists $taken [$inst getName]] || ![spare_free $inst]} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco: no free spare sg13g2_$kind"
    }
    dict set taken [$best getName] 1
    return $best
}

# A tie net of a group with room for one more load under the fanout limit.
proc nearest_tie_low {x y} {
    global block spare_tie_fanout
    set best "NULL"
    set best_distance 0
    foreach net [$block getNets] {
        if {![string match spare_*_tie_* [$net getName]]} continue
        if {[llength [$net getITerms]] - 1 >= $spare_tie_fanout} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq "NULL"} {
        error "eco: no spare tie net with room"
    }
    return $best
}

proc location {inst} {
    return [$inst getLocation]
}

# EDITS
set touched {}
set used {}
set tied {}
set taken [dict create]

proc release {object} {
    $object setDoNotTouch 0
}

proc move_pin {iterm net} {
    global touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        release $old
        lappend touched $old
        $iterm disconnect
    }
    release $net
    $iterm connect $net
    lappend touched $net
}

global_route -start_incremental

if {$edits} {
    # COST LIMIT
    # Bits 0 to 9 load next[i] OR next[10], and bit 10 loads 0. next[10]
    # drives two spare buffers, five OR gates each, within the fanout limit.
    set overflow_flop [output_flop 10]
    set overflow [d_net $overflow_flop]
    set gates {}
    for {set bit 0} {$bit < 10} {incr bit} {
        set flop [output_flop $bit]
        lassign [location $flop] x y
        set gate [nearest_spare or2_1 $x $y]
        lappend gates [list $bit $flop $gate]
    }

    set ordered [lsort -integer -index 0 [lmap entry $gates {
        lassign $entry bit flop gate
        list [lindex [location $gate] 1] $entry
    }]]
    set halves [list [lrange $ordered 0 4] [lrange $ordered 5 9]]
    set half_index 0
    foreach half $halves {
        set xs {}
        set ys {}
        foreach item $half {
            lassign [location [lindex $item 1 2]] x y
            lappend xs $x
            lappend ys $y
        }
        set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set buffer [nearest_spare buf_4 $cx $cy]
        release $buffer
        set buffered [odb::dbNet_create $block eco_cost_overflow_$half_index]
        move_pin [$buffer findITerm A] $overflow
        move_pin [$buffer findITerm X] $buffered
        lappend used [$buffer getName]
        foreach item $half {
            lassign [lindex $item 1] bit flop gate
            release $gate
            set limited [odb::dbNet_create $block eco_cost_limited_$bit]
            set value [d_net $flop]
            move_pin [$gate findITerm A] $value
            move_pin [$gate findITerm B] $buffered
            move_pin [$gate findITerm X] $limited
            move_pin [$flop findITerm D] $limited
            lappend used [$gate getName]
        }
        incr half_index
    }

    lassign [location $overflow_flop] x y
    set tie [nearest_tie_low $x $y]
    move_pin [$overflow_flop findITerm D] $tie
    lappend tied [$overflow_flop getName]
    puts "eco: bit 10 takes 0 from [$tie getName]"
}

# Tie nets keep their mark against later repair.
foreach net [$block getNets] {
    if {[string match spare_*_tie_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# ROUTING
# Only the nets whose pins changed lose their wires. The route's own options
# come from the tool notes, so that antennas are cured without a diode or a
# repeater; the checks below fail on any cell change.
set touched [lsort -unique [lmap net $touched {$net getName}]]
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $used] spares used, [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt -or_seed $route_seed -verbose 1 {*}$::env(ECO_ROUTE_OPTIONS)
set antenna_violations [check_antennas -report_file $build/reports/eco_antennas.rpt]

# START CELLS
set moved 0
set resized 0
set removed 0
foreach name [dict keys $start_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        continue
    }
    lassign [dict get $start_cells $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $start_cells] + $removed}]
set violations [detailed_route_num_drvs]
puts "eco: $added added, $removed removed, $resized resized, $moved moved, $violations violations,\
    $antenna_violations antenna violations"
if {$added || $removed || $resized || $moved || $violations || $antenna_violations} {
    error "eco: the change is not metal-only and clean"
}

write_db $build/eco.odb

# REPORTS
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_stage eco
set file [open $build/reports/eco_spares.txt w]
foreach name $used {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $file [format "%-32s %-14s %10.2f %10.2f" $name [[$inst getMaster] getName] [expr {$x / 1000.0}] \
        [expr {$y / 1000.0}]]
}
puts $file "nets: [join $touched { }]"
close $file

# The cells that the ECO connected, for the floorplan check.
set file [open $build/reports/eco_cells.txt w]
foreach name [concat $used $tied] {
    puts $file $name
}
close $file
if {$edits} {
    set through [get_pins -of_objects [get_cells $used] -filter "direction==output"]
    report_checks -path_delay max -corner slow -through $through -group_path_count 11 -format full_clock_expanded \
        > $build/reports/eco_new_setup.rpt
    report_checks -path_delay min -corner fast -through $through -group_path_count 11 -format full_clock_expanded \
        > $build/reports/eco_new_hold.rpt
}
