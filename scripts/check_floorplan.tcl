# INPUTS
set def_file build/edelweiss/place.def
if {[info exists ::env(PLACED_DEF)]} {
    set def_file $::env(PLACED_DEF)
}
set settings_file flow/settings.tcl
if {[info exists ::env(FLOW_SETTINGS)]} {
    set settings_file $::env(FLOW_SETTINGS)
}
set level edelweiss
if {[info exists ::env(DESIGN)] && $::env(DESIGN) ne ""} {
    set level $::env(DESIGN)
}
set stage placed
if {[info exists ::env(FLOORPLAN_STAGE)]} {
    set stage $::env(FLOORPLAN_STAGE)
}
set synth_summary [file join [file dirname $def_file] reports synth.summary]
if {[info exists ::env(SYNTH_SUMMARY)]} {
    set synth_summary $::env(SYNTH_SUMMARY)
}

# PLAN
set aspect_ratio 1.6
set macro_keepout 10.0
set pin_edge_keepout 20.0
set signal_layer_range {Metal1 Metal5}
switch -- $level {
    edelweiss {
        # Frozen at RTL freeze, to the grid of sites and rows
        set outline_item outline/frozen
        set outline_state frozen
        set planned_core {2034.24 1270.08}
        set planned_die {2074.56 1315.44}
        # The outline is frozen so that the routed layout fills 50%. A placed layout
        # lacks the clock tree and the repairs after it, 1.2 to 1.3 points, so the
        # band ends at 50% and reaches 2 points below it. A routed layout, which is
        # what an ECO changes, is held to the same band raised by 1.2 points.
        set utilization_ranges {placed {0.480 0.500} routed {0.492 0.512}}
        set instance_prefix ""
        set north_master RM_IHPSG13_1P_512x32_c2_bm_bist
        set south_master RM_IHPSG13_1P_256x32_c2_bm_bist
        set east_master RM_IHPSG13_2P_512x32_c2_bm_bist
        set spare_grid {5 4}
        set spare_totals {logic 414 tie 148}
    }
    edelweiss_uhd {
        # Frozen at the derivative's RTL freeze, to the grid of sites and rows
        set outline_item outline/frozen
        set outline_state frozen
        set planned_core {2417.76 1512.00}
        set planned_die {2458.08 1557.36}
        # The outline is frozen from the cell area of the first routed run so
        # that the routed layout fills 50%, as the base level's is. The tree and
        # repair add only 0.5 points here (49.5% placed and 50.0% routed on the
        # frozen outline, run uhd-rtl-freeze), so the placed band is set as the
        # base level's is around its own placed reading: from 0.7 points under
        # it to 1.2 points over it.
        set utilization_ranges {placed {0.488 0.507} routed {0.492 0.512}}
        set instance_prefix u_edelweiss.
        set north_master RM_IHPSG13_1P_1024x32_c2_bm_bist
        set south_master RM_IHPSG13_1P_512x32_c2_bm_bist
        set east_master RM_IHPSG13_2P_1024x32_c2_bm_bist
        # The north row is too deep for a fourth row of windows.
        set spare_grid {5 3}
        set spare_totals {logic 349 tie 123}
    }
    default {error "DESIGN is $level, not a level of the plan"}
}
if {![dict exists $utilization_ranges $stage]} {
    error "FLOORPLAN_STAGE is $stage, not placed or routed"
}
set utilization_range [dict get $utilization_ranges $stage]
set macro_plan [list \
    est4_0     [list $north_master north south] \
    est4_1     [list $north_master north south] \
    res8_even  [list $north_master north south] \
    res8_odd   [list $north_master north south] \
    est16_even [list $south_master south north] \
    est16_odd  [list $south_master south north] \
    res16_even [list $south_master south north] \
    res16_odd  [list $south_master south north] \
    est8       [list $north_master west east] \
    res4_above [list $east_master east west]]
set chain_clocks {clk clk clk clk clk clk clk pclk}

# Spare groups, one in each window of the level's grid and six beside the likely fixes
set spare_mix {
    grid {inv_1 1 buf_1 1 buf_4 1 nand2_1 1 nor2_1 1 and2_1 1 or2_1 1 xor2_1 1 xnor2_1 1 a21oi_1 1 o21ai_1 1
        mux2_1 1 dfrbp_1 1 tielo 4 tiehi 1}
    unit {inv_1 2 buf_1 2 buf_4 2 nand2_1 2 nor2_1 2 and2_1 2 or2_1 2 xor2_1 2 xnor2_1 2 a21oi_1 2 o21ai_1 2
        mux2_1 2 dfrbp_1 2 tielo 7 tiehi 1}
    output {inv_1 2 buf_1 1 buf_4 2 nand2_1 3 nor2_1 3 and2_1 2 or2_1 6 xor2_1 1 xnor2_1 1 a21oi_1 1 o21ai_1 1
        mux2_1 1 dfrbp_1 1 tielo 7 tiehi 1}
}
set spare_regions {apb unit sequencer unit select unit address unit output_0 output output_1 output}
set spare_tie_fanout 8
set spare_share {0.01 0.02}  ;# of the level's synthesized cells

# REPORTING
set failures 0

proc verdict {passed item text} {
    global failures
    if {$passed} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        incr failures
    }
}

proc some {names} {
    if {![llength $names]} {
        return ""
    }
    set shown [lrange $names 0 4]
    if {[llength $names] > 5} {
        lappend shown "and [expr {[llength $names] - 5}] more"
    }
    return " ([join $shown {, }])"
}

# GEOMETRY
proc um {value} {
    expr {$value / double([[ord::get_db_block] getDefUnits])}
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
          && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_of {rect} {
    list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]
}

# NETLIST TRACING
proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# The port or cell output that drives a pin, looking through repeaters, and through clock gates when
# gates is set.
proc driver_of {iterm {gates 0}} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return {none {}}
        }
        set inst [$driver getInst]
        if {[is_repeater $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {$gates && [$inst findITerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list cell $driver]
        }
    }
    return {none {}}
}

proc loads_of {net} {
    set loads {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend pending [$out getNet]
                    }
                }
            } else {
                lappend loads [list pin $iterm]
            }
        }
    }
    return $loads
}

proc clock_of {inst} {
    global clock_cache
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return none
    }
    set key [$net getName]
    if {![info exists clock_cache($key)]} {
        lassign [driver_of $iterm 1] kind source
        set clock_cache($key) [expr {$kind eq "port" ? $source : "untraced"}]
    }
    return $clock_cache($key)
}

proc is_flop {inst} {
    expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}
}

proc is_scan_flop {inst} {
    set master [$inst getMaster]
    expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}

# The spare tie cell that alone drives a net named as a spare tie net, or none.
proc tie_driver {net} {
    if {$net eq "NULL" || ![regexp {^spare_\w+_tie_\d+$} [$net getName]] || [llength [$net getBTerms]]} {
        return ""
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        return ""
    }
    set inst [[lindex $drivers 0] getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_tielo" || ![string match spare_* [$inst getName]]} {
        return ""
    }
    return $inst
}

# A spare flop stays in reset with its clock, reset and data tied low.
proc is_tied_spare_flop {inst} {
    if {![string match spare_* [$inst getName]]} {
        return 0
    }
    foreach pin {CLK RESET_B D} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [tie_driver [$iterm getNet]] eq ""} {
            return 0
        }
    }
    return 1
}

proc check {} {
    global def_file settings_file aspect_ratio utilization_range macro_keepout pin_edge_keepout signal_layer_range
    global macro_plan chain_clocks planned_core planned_die outline_item outline_state level instance_prefix
    global spare_grid spare_mix spare_regions spare_totals spare_tie_fanout spare_share synth_summary

    # LAYOUT
    if {![file exists $def_file]} {
        error "no placed layout at $def_file"
    }
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    set def_channel [open $def_file]
    set used_macros [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $def_channel]]]
    close $def_channel
    foreach macro $used_macros {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
    read_def $def_file
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [box_of [$block getDieArea]]
    set core [box_of [$block getCoreArea]]
    lassign $core core_x0 core_y0 core_x1 core_y1
    set core_width [expr {$core_x1 - $core_x0}]
    set core_height [expr {$core_y1 - $core_y0}]
    set aspect [expr {$core_width / $core_height}]
    verdict [expr {abs($aspect / $aspect_ratio - 1) <= 0.02}] outline [format \
        "core %.2f x %.2f um (%.3f:1, wanted %.1f:1 within 2%%), die %.2f x %.2f um, from %s" \
        $core_width $core_height $aspect $aspect_ratio [lindex $die 2] [lindex $die 3] $def_file]

    set die_width [expr {[lindex $die 2] - [lindex $die 0]}]
    set die_height [expr {[lindex $die 3] - [lindex $die 1]}]
    set planned 1
    foreach {measured wanted} [list $core_width [lindex $planned_core 0] $core_height [lindex $planned_core 1] \
                                   $die_width [lindex $planned_die 0] $die_height [lindex $planned_die 1]] {
        if {abs($measured - $wanted) > 0.005} {
            set planned 0
        }
    }
    verdict $planned $outline_item [format \
        "core %.2f x %.2f um, die %.2f x %.2f um, %s at core %.2f x %.2f um and die %.2f x %.2f um" \
        $core_width $core_height $die_width $die_height $outline_state {*}$planned_core {*}$planned_die]

    # UTILIZATION
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
    lassign $utilization_range least most
    verdict [expr {$utilization >= $least && $utilization <= $most}] utilization [format \
        "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), allowed %.1f to %.1f%%" \
        [expr {100 * $utilization}] $cell_area $macro_area [expr {$core_width * $core_height}] \
        [expr {100 * $least}] [expr {100 * $most}]]

    # MACROS
    set found {}
    set cells {}
    set unplaced {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$inst isPlaced]} {
            lappend unplaced [$inst getName]
            continue
        }
        if {![$master isBlock]} {
            if {[$master getType] ne "CORE_SPACER"} {
                lappend cells [box_of [$inst getBBox]]
            }
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        set store ""
        if {[string match $instance_prefix* $name]} {
            regexp {(?:^|[./])(\w+)[./]u_macro$} [string range $name [string length $instance_prefix] end] -> store
        }
        if {![dict exists $macro_plan $store]} {
            verdict 0 macro/$name "is no macro of the plan"
            continue
        }
        dict set found $store $inst
    }
    verdict [expr {![llength $unplaced]}] placement "[llength $unplaced] cells unplaced[some $unplaced]"
    set core_middle_x [expr {($core_x0 + $core_x1) / 2}]
    set core_middle_y [expr {($core_y0 + $core_y1) / 2}]
    set macro_boxes {}
    set keepout_zones {}
    dict for {store plan} $macro_plan {
        lassign $plan wanted_master wanted_place wanted_pins
        if {![dict exists $found $store]} {
            verdict 0 macro/$store "missing"
            continue
        }
        set inst [dict get $found $store]
        set master [[$inst getMaster] getName]
        set box [box_of [$inst getBBox]]
        lassign $box x0 y0 x1 y1
        dict set macro_boxes $store $box

        verdict [expr {$master eq $wanted_master}] macro/$store/master $master

        set inside [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}]
        verdict $inside macro/$store/core [format "(%.2f, %.2f) to (%.2f, %.2f)" {*}$box]

        set middle_x [expr {($x0 + $x1) / 2}]
        set middle_y [expr {($y0 + $y1) / 2}]
        set place [dict create \
            north [expr {$middle_y > $core_middle_y}] south [expr {$middle_y < $core_middle_y}] \
            west [expr {$middle_x < $core_middle_x}] east [expr {$middle_x > $core_middle_x}]]
        verdict [dict get $place $wanted_place] macro/$store/place \
            [format "center at (%.2f, %.2f), wanted in the %s half of the core" $middle_x $middle_y $wanted_place]

        # The pin edge is the one that every signal pin lies within a micron of.
        set reach [dict create south 0.0 north 0.0 west 0.0 east 0.0]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            lassign [box_of [$iterm getBBox]] pin_x0 pin_y0 pin_x1 pin_y1
            dict set reach south [expr {max([dict get $reach south], $pin_y1 - $y0)}]
            dict set reach north [expr {max([dict get $reach north], $y1 - $pin_y0)}]
            dict set reach west [expr {max([dict get $reach west], $pin_x1 - $x0)}]
            dict set reach east [expr {max([dict get $reach east], $x1 - $pin_x0)}]
        }
        set pins none
        dict for {side distance} $reach {
            if {$distance <= 1.0} {
                set pins $side
            }
        }
        verdict [expr {$pins eq $wanted_pins}] macro/$store/pins \
            "face $pins, [$inst getOrient], wanted $wanted_pins"

        set zone [list [expr {$x0 - $macro_keepout}] [expr {$y0 - $macro_keepout}] \
            [expr {$x1 + $macro_keepout}] [expr {$y1 + $macro_keepout}]]
        set grow [expr {$pin_edge_keepout - $macro_keepout}]
        switch $pins {
            south { lset zone 1 [expr {[lindex $zone 1] - $grow}] }
            north { lset zone 3 [expr {[lindex $zone 3] + $grow}] }
            west { lset zone 0 [expr {[lindex $zone 0] - $grow}] }
            east { lset zone 2 [expr {[lindex $zone 2] + $grow}] }
        }
        dict set keepout_zones $store $zone
        set intruders 0
        foreach cell $cells {
            if {[overlaps $cell $zone]} {
                incr intruders
            }
        }
        verdict [expr {$intruders == 0}] macro/$store/keepout [format \
            "%d cells inside (%.0f um at the pin edge, %.0f um elsewhere)" $intruders $pin_edge_keepout $macro_keepout]
    }
    set stacked {}
    set stores [dict keys $macro_boxes]
    foreach first $stores {
        foreach second [lrange $stores [expr {[lsearch $stores $first] + 1}] end] {
            if {[overlaps [dict get $macro_boxes $first] [dict get $macro_boxes $second]]} {
                lappend stacked "$first/$second"
            }
        }
    }
    verdict [expr {![llength $stacked]}] macro/overlap "[llength $stacked] overlapping pairs[some $stacked]"

    # PINS
    set top_level [[$tech findLayer [lindex $signal_layer_range 1]] getRoutingLevel]
    set misplaced {}
    set high {}
    set ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        incr ports
        set wanted [expr {[string match in_* $name] ? "west" : [string match out_* $name] ? "east" : "south"}]
        if {![llength [$bterm getBPins]] || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
            lappend misplaced "$name unplaced"
            continue
        }
        lassign [box_of [$bterm getBBox]] x0 y0 x1 y1
        set side inside
        if {$x0 <= [lindex $die 0]} {
            set side west
        } elseif {$x1 >= [lindex $die 2]} {
            set side east
        } elseif {$y0 <= [lindex $die 1]} {
            set side south
        } elseif {$y1 >= [lindex $die 3]} {
            set side north
        }
        if {$side ne $wanted} {
            lappend misplaced "$name $side"
        }
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                    lappend high "$name [[$shape getTechLayer] getName]"
                }
            }
        }
    }
    verdict [expr {![llength $misplaced]}] pins/sides \
        "[llength $misplaced] of $ports off their edge[some $misplaced]"
    verdict [expr {![llength $high]}] pins/layers "[llength $high] above [lindex $signal_layer_range 1][some $high]"

    # ROUTING LAYERS
    if {![file exists $settings_file]} {
        error "no flow settings at $settings_file"
    }
    set settings [interp create]
    $settings eval [list set outside [array get ::env]]
    $settings eval [list set level $level]
    $settings eval {
        unset ::env
        array set ::env $outside
        set ::env(DESIGN) $level
        trace add variable ::env read {apply {{name index operation} {
            if {![info exists ::env($index)]} { set ::env($index) "" }
        }}}
    }
    $settings eval [list source $settings_file]
    lassign [lmap layer $signal_layer_range { [$tech findLayer $layer] getRoutingLevel }] low_level high_level
    foreach variable {signal_layers clock_layers} {
        if {![$settings eval [list info exists $variable]]} {
            verdict 0 settings/$variable "not set in $settings_file"
            continue
        }
        set range [$settings eval [list set $variable]]
        set levels [lmap layer [split $range -] {
            set found_layer [$tech findLayer $layer]
            expr {$found_layer eq "NULL" ? -1 : [$found_layer getRoutingLevel]}
        }]
        set within [expr {[llength $levels] == 2 && [lindex $levels 0] >= $low_level
                          && [lindex $levels 1] <= $high_level && -1 ni $levels}]
        if {$variable eq "signal_layers"} {
            set within [expr {$within && [lindex $levels 0] == $low_level && [lindex $levels 1] == $high_level}]
        }
        verdict $within settings/$variable "$range, wanted within [join $signal_layer_range -]"
    }
    interp delete $settings

    # SCAN CHAINS
    set scan_flops {}
    set plain_flops {}
    set spare_flops {}
    set scan_enables {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[is_scan_flop $inst]} {
            dict set scan_flops [$inst getName] $inst
        } elseif {[regexp {^sg13g2_(df|dlh|dll)} $master]} {
            if {[is_tied_spare_flop $inst]} {
                lappend spare_flops [$inst getName]
            } else {
                lappend plain_flops [$inst getName]
            }
        }
        if {[$inst findITerm SCE] ne "NULL"} {
            lappend scan_enables [$inst findITerm SCE]
        }
    }
    verdict [expr {[dict size $scan_flops] > 0 && ![llength $plain_flops]}] scan/flops \
        "[dict size $scan_flops] scan flops, [llength $plain_flops] flops or latches without scan[some $plain_flops],\
        [llength $spare_flops] spare flops with clock, reset and data tied low"

    set loose {}
    foreach iterm $scan_enables {
        lassign [driver_of $iterm] kind source
        if {$kind ne "port" || $source ne "scan_en"} {
            lappend loose [[$iterm getInst] getName]
        }
    }
    verdict [expr {![llength $loose]}] scan/enable "[llength $loose] of [llength $scan_enables] SCE pins not driven from scan_en[some $loose]"

    set on_chain {}
    set lengths {}
    for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
        set item scan/chain$chain
        set wanted_clock [lindex $chain_clocks $chain]
        set start [$block findBTerm "scan_in\[$chain\]"]
        set finish "scan_out\[$chain\]"
        if {$start eq "NULL" || [$block findBTerm $finish] eq "NULL"} {
            verdict 0 $item "no port scan_in\[$chain\] or $finish"
            continue
        }
        set net [$start getNet]
        set flops {}
        set problem ""
        while {1} {
            set links {}
            set exits {}
            foreach load [loads_of $net] {
                lassign $load kind object
                if {$kind eq "port"} {
                    if {[string match scan_out* $object]} {
                        lappend exits $object
                    }
                } elseif {[[$object getMTerm] getName] eq "SCD" && [is_scan_flop [$object getInst]]} {
                    lappend links [$object getInst]
                }
            }
            set here [expr {[llength $flops] ? "after [[lindex $flops end] getName]" : "at scan_in\[$chain\]"}]
            if {[llength $links] > 1} {
                set problem "forks into [llength $links] scan inputs $here"
                break
            }
            if {[llength $links] == 1} {
                set flop [lindex $links 0]
                if {[dict exists $on_chain [$flop getName]]} {
                    set problem "meets [$flop getName] a second time $here"
                    break
                }
                dict set on_chain [$flop getName] $chain
                lappend flops $flop
                set net [[$flop findITerm Q] getNet]
                continue
            }
            if {[llength $exits]} {
                if {$exits ne [list $finish]} {
                    set problem "ends at [join $exits {, }] $here"
                }
                break
            }
            set problem [expr {[llength $flops] ? "breaks $here" : "not stitched (scan_in\[$chain\] reaches no scan flop)"}]
            break
        }
        if {$problem ne ""} {
            verdict 0 $item $problem
            continue
        }
        set strangers {}
        foreach flop $flops {
            if {[clock_of $flop] ne $wanted_clock} {
                lappend strangers "[$flop getName] ([clock_of $flop])"
            }
        }
        verdict [expr {[llength $flops] && ![llength $strangers]}] $item \
            "[llength $flops] flops, [llength $strangers] not on $wanted_clock[some $strangers]"
        lappend lengths [llength $flops]

        # A chain must not end on the first stage of a synchronizer, whether it samples a flop of the
        # other clock or releases a reset that comes straight from a port.
        set last [lindex $flops end]
        set first_stage 0
        lassign [driver_of [$last findITerm D]] kind source
        if {$kind eq "cell" && [is_flop [$source getInst]]} {
            set first_stage [expr {[clock_of [$source getInst]] ne [clock_of $last]}]
        }
        set reset [$last findITerm RESET_B]
        if {$reset ne "NULL" && [lindex [driver_of $reset] 0] eq "port"} {
            foreach load [loads_of [[$last findITerm Q] getNet]] {
                lassign $load kind object
                if {$kind eq "pin" && [[$object getMTerm] getName] eq "D" && [is_flop [$object getInst]]} {
                    set next_reset [[$object getInst] findITerm RESET_B]
                    if {$next_reset ne "NULL" && [driver_of $next_reset] eq [driver_of $reset]} {
                        set first_stage 1
                    }
                }
            }
        }
        verdict [expr {!$first_stage}] $item/end \
            [expr {$first_stage ? "[$last getName] is the first stage of a synchronizer" : [$last getName]}]
    }
    set missing {}
    foreach name [dict keys $scan_flops] {
        if {![dict exists $on_chain $name]} {
            lappend missing $name
        }
    }
    verdict [expr {![llength $missing]}] scan/coverage \
        "[llength $missing] of [dict size $scan_flops] scan flops on no chain[some $missing]"
    puts "chain lengths: [join $lengths { }]"

    # SPARE CELLS
    lassign $spare_grid columns grid_rows
    set groups {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $grid_rows} {incr row} {
            dict set groups grid_${column}_$row grid
        }
    }
    set groups [dict merge $groups $spare_regions]
    set group_pattern "^spare_(grid_\\d+_\\d+|[join [dict keys $spare_regions] |])_(\\w+)_\\d+\$"
    set spares {}
    set members {}
    set group_of {}
    set strays {}
    set totals {logic 0 tie 0}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        lappend spares $inst
        set kind [regsub {^sg13g2_} [[$inst getMaster] getName] {}]
        dict incr totals [expr {$kind in {tielo tiehi} ? "tie" : "logic"}]
        if {![regexp $group_pattern $name -> group named_kind] || ![dict exists $groups $group]
            || $named_kind ne $kind} {
            lappend strays $name
            continue
        }
        dict lappend members $group $inst
        dict set group_of $name $group
    }
    set found_total [expr {[dict get $totals logic] + [dict get $totals tie]}]
    set wanted_total [expr {[dict get $spare_totals logic] + [dict get $spare_totals tie]}]
    verdict [expr {$totals eq $spare_totals && ![llength $strays]}] spares/count [format \
        "%d cells (%d logic, %d tie), wanted %d (%d logic, %d tie), %d in no group of the plan%s" \
        $found_total [dict get $totals logic] [dict get $totals tie] $wanted_total \
        [dict get $spare_totals logic] [dict get $spare_totals tie] [llength $strays] [some $strays]]

    # Share of the synthesized cells
    set synthesized 0
    if {[file exists $synth_summary]} {
        set summary_file [open $synth_summary]
        regexp {^cells (\d+) } [read $summary_file] -> synthesized
        close $summary_file
    }
    if {$synthesized > 0} {
        set share [expr {double($found_total) / $synthesized}]
        lassign $spare_share least most
        verdict [expr {$share >= $least && $share <= $most}] spares/share [format \
            "%d spare cells, %.2f%% of the %d synthesized cells in %s, allowed %.0f to %.0f%%" \
            $found_total [expr {100 * $share}] $synthesized $synth_summary [expr {100 * $least}] [expr {100 * $most}]]
    } else {
        verdict 0 spares/share "no synthesized cell count in $synth_summary"
    }

    # Kinds, counts and windows
    set window_width [expr {$core_width / $columns}]
    set window_height [expr {$core_height / $grid_rows}]
    dict for {group kind} $groups {
        set wanted [dict get $spare_mix $kind]
        set cells [expr {[dict exists $members $group] ? [dict get $members $group] : {}}]
        set counts {}
        set sum_x 0.0
        set sum_y 0.0
        set centres {}
        foreach inst $cells {
            dict incr counts [regsub {^sg13g2_} [[$inst getMaster] getName] {}]
            lassign [box_of [$inst getBBox]] x0 y0 x1 y1
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend centres [$inst getName] $x $y
        }
        set tally {have_logic 0 have_tie 0 want_logic 0 want_tie 0}
        set differences {}
        foreach cell [lsort -unique [concat [dict keys $wanted] [dict keys $counts]]] {
            set have [expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]
            set want [expr {[dict exists $wanted $cell] ? [dict get $wanted $cell] : 0}]
            set class [expr {$cell in {tielo tiehi} ? "tie" : "logic"}]
            dict incr tally have_$class $have
            dict incr tally want_$class $want
            if {$have != $want} {
                lappend differences "$cell $have of $want"
            }
        }
        set text [format "%d logic and %d tie cells, wanted %d and %d" [dict get $tally have_logic] \
            [dict get $tally have_tie] [dict get $tally want_logic] [dict get $tally want_tie]]
        if {[llength $differences]} {
            append text ", kinds off the plan[some $differences]"
        }
        set passed [expr {[llength $cells] && ![llength $differences]}]
        if {$kind eq "grid"} {
            lassign [split [string range $group 5 end] _] column row
            set wx0 [expr {$core_x0 + $column * $window_width}]
            set wy0 [expr {$core_y0 + $row * $window_height}]
            set wx1 [expr {$wx0 + $window_width}]
            set wy1 [expr {$wy0 + $window_height}]
            set outside {}
            foreach {name x y} $centres {
                if {$x < $wx0 || $x > $wx1 || $y < $wy0 || $y > $wy1} {
                    lappend outside $name
                }
            }
            set passed [expr {$passed && ![llength $outside]}]
            append text [format ", %d outside the window (%.2f, %.2f) to (%.2f, %.2f)%s" \
                [llength $outside] $wx0 $wy0 $wx1 $wy1 [some $outside]]
        } elseif {[llength $cells]} {
            append text [format ", centred at (%.2f, %.2f)" \
                [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
        }
        verdict $passed spares/$group $text
    }

    # Keep-outs and blockages
    set blockages [lmap blockage [$block getBlockages] { box_of [$blockage getBBox] }]
    set intruders {}
    foreach inst $spares {
        set box [box_of [$inst getBBox]]
        set places {}
        dict for {store zone} $keepout_zones {
            if {[overlaps $box $zone]} {
                lappend places $store
            }
        }
        foreach blockage $blockages {
            if {[overlaps $box $blockage]} {
                lappend places blockage
            }
        }
        if {[llength $places]} {
            lappend intruders "[$inst getName] at [join $places { and }]"
        }
    }
    verdict [expr {![llength $intruders]}] spares/keepout [format \
        "%d of %d spare cells in a macro keep-out (%.0f um at the pin edge, %.0f um elsewhere)\
        or one of %d placement blockages%s" [llength $intruders] [llength $spares] $pin_edge_keepout $macro_keepout \
        [llength $blockages] [some $intruders]]

    # Ties and open outputs
    # On an ECO's layout the cells that the ECO connected are listed in
    # FLOORPLAN_ECO_CELLS: the spares that it uses, and the cells whose pins
    # it put on a spare tie net. Every other spare must stay free.
    set eco_cells {}
    if {[info exists ::env(FLOORPLAN_ECO_CELLS)] && $::env(FLOORPLAN_ECO_CELLS) ne ""} {
        set list_file [open $::env(FLOORPLAN_ECO_CELLS)]
        foreach line [split [read $list_file] "\n"] {
            if {[string trim $line] ne ""} {
                dict set eco_cells [string trim $line] 1
            }
        }
        close $list_file
        if {![dict size $eco_cells]} {
            error "floorplan check: $::env(FLOORPLAN_ECO_CELLS) lists no cell"
        }
    }
    set in_use 0
    set astray {}
    set untied {}
    set mistied {}
    set inputs 0
    set tie_loads {}
    foreach inst $spares {
        set name [$inst getName]
        if {[dict exists $eco_cells $name]} {
            incr in_use
            continue
        }
        set group [expr {[dict exists $group_of $name] ? [dict get $group_of $name] : ""}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin "$name/[[$iterm getMTerm] getName]"
            set net [$iterm getNet]
            set own_tie 0
            if {$net ne "NULL" && $group ne "" && [regexp "^spare_${group}_tie_\\d+\$" [$net getName]]} {
                set tie [tie_driver $net]
                set own_tie [expr {$tie ne "" && [dict exists $group_of [$tie getName]]
                                   && [dict get $group_of [$tie getName]] eq $group}]
            }
            if {[$iterm isInputSignal]} {
                incr inputs
                if {$net eq "NULL"} {
                    lappend untied $pin
                } elseif {!$own_tie} {
                    lappend mistied "$pin on [$net getName]"
                    lappend astray "$pin on [$net getName]"
                } else {
                    dict incr tie_loads [$net getName]
                }
            } elseif {$net ne "NULL" && !($own_tie && [tie_driver $net] eq $inst)} {
                lappend astray "$pin on [$net getName]"
            }
        }
    }
    set tie_nets 0
    set strangers {}
    foreach net [$block getNets] {
        if {![regexp {^spare_\w+_tie_\d+$} [$net getName]]} continue
        incr tie_nets
        foreach iterm [$net getITerms] {
            set owner [[$iterm getInst] getName]
            if {[dict exists $eco_cells $owner]} continue
            if {![dict exists $group_of $owner]} {
                lappend strangers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
            }
        }
        foreach bterm [$net getBTerms] {
            lappend strangers "port [$bterm getName] on [$net getName]"
        }
    }
    verdict [expr {![llength $astray] && ![llength $strangers]}] spares/isolation \
        "[llength $astray] spare pins on nets other than their group's tie nets[some $astray],\
        [llength $strangers] other pins on $tie_nets spare tie nets[some $strangers],\
        $in_use spares in use by the ECO and [expr {[dict size $eco_cells] - $in_use}] other cells listed by it"
    verdict [expr {![llength $untied] && ![llength $mistied]}] spares/ties \
        "[expr {$inputs - [llength $untied] - [llength $mistied]}] of $inputs spare inputs (clock pins included)\
        on [dict size $tie_loads] tie nets driven by a tielo of their group, [llength $untied] open[some $untied],\
        [llength $mistied] on another net[some $mistied]"
    set crowded {}
    set most 0
    dict for {net loads} $tie_loads {
        set most [expr {max($most, $loads)}]
        if {$loads > $spare_tie_fanout} {
            lappend crowded "$net $loads"
        }
    }
    verdict [expr {[dict size $tie_loads] && ![llength $crowded]}] spares/fanout \
        "[dict size $tie_loads] tie nets, at most $most loads, allowed $spare_tie_fanout[some $crowded]"
}

# VERDICT
if {[catch check message]} {
    verdict 0 check "could not run: $message"
}
if {$failures} {
    puts "FLOORPLAN CHECK FAIL: $failures items"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
