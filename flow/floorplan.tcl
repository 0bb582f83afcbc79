source flow/setup.tcl

# NETLIST
set netlist $build/synth.v
set netlist_file [open $netlist]
set used_macros [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $netlist_file]]]
close $netlist_file
foreach macro $used_macros {
    if {$macro ni $macros} {
        error "macro $macro is used by the netlist but is not in the macro list $macro_list"
    }
}
read_verilog $netlist
link_design $design

# CORE AND DIE
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [[ord::get_db] getLibs] {
    if {[set site_master [$lib findSite $site]] ne "NULL"} break
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set core_sites [expr {round($core_width / $site_width)}]
set core_rows [expr {round($core_height / $row_height)}]
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_sites * $site_width}]
set core_y1 [expr {$core_y0 + $core_rows * $row_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# TRACKS
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# MACROS
# Each store's macro is the one block instance named STORE.u_macro under the
# level's instance prefix, whatever hierarchy synthesis kept between them.
proc macro_of {store} {
    global instance_prefix
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [string map {\\ {}} [$inst getName]]
        if {[string match $instance_prefix* $name] && [regexp "(^|\\.)$store\\.u_macro\$" $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] macro instances of $store under \"$instance_prefix\" in the netlist, not one"
    }
    return [lindex $found 0]
}

proc macro_size {store} {
    set master [[macro_of $store] getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Every signal pin of the kit's SRAMs lies on the bottom edge in R0. The
# orientations below rest on that, so a macro that breaks it stops the flow.
foreach store {est4_0 est4_1 res8_even res8_odd est16_even est16_odd res16_even res16_odd est8 res4_above} {
    set master [[macro_of $store] getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [$mterm getBBox]
        if {[$box yMin] != 0} {
            error "pin [$mterm getName] of [$master getName] is not on the bottom edge"
        }
    }
}

set north_width [lindex [macro_size est4_0] 0]
set north_height [lindex [macro_size est4_0] 1]
set north_y [expr {$core_y1 - $north_height}]
set north_x [list \
    est4_0 $core_x0 \
    est4_1 [expr {$core_x0 + $north_width + $macro_gap}] \
    res8_even [expr {$core_x1 - 2 * $north_width - $macro_gap}] \
    res8_odd [expr {$core_x1 - $north_width}]]
dict for {store x} $north_x {
    place_macro -macro_name [[macro_of $store] getName] -location [list $x $north_y] \
        -orientation [dict get $macro_orientations $store] -exact
}

set south_width [lindex [macro_size est16_even] 0]
set south_height [lindex [macro_size est16_even] 1]
set south_x [list \
    est16_even $core_x0 \
    est16_odd [expr {$core_x0 + $south_width + $macro_gap}] \
    res16_even [expr {$core_x1 - 2 * $south_width - $macro_gap}] \
    res16_odd [expr {$core_x1 - $south_width}]]
dict for {store x} $south_x {
    place_macro -macro_name [[macro_of $store] getName] -location [list $x $core_y0] \
        -orientation [dict get $macro_orientations $store] -exact
}

# The rotated macros cover the west end of est16_even's pin edge and the east
# end of res16_odd's. They are lifted off the south row's keep-out, so that the
# registers and tie cells of the pins below them sit beside those pins rather
# than 200 um away. The lift is a whole number of horizontal tracks, which keeps
# the dense pin edges of the rotated macros where the router reached them.
set side_y [expr {$core_y0 + $south_height + $macro_gap + $side_lift}]
place_macro -macro_name [[macro_of est8] getName] -location [list $core_x0 $side_y] \
    -orientation [dict get $macro_orientations est8] -exact
set res4_depth [lindex [macro_size res4_above] 1]
place_macro -macro_name [[macro_of res4_above] getName] \
    -location [list [expr {$core_x1 - $res4_depth}] $side_y] -orientation [dict get $macro_orientations res4_above] -exact

# KEEP-OUTS
proc pin_side {inst} {
    set box [$inst getBBox]
    set pin_x0 [$box xMax]
    set pin_y0 [$box yMax]
    set pin_x1 [$box xMin]
    set pin_y1 [$box yMin]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set pin_x0 [expr {min($pin_x0, [$pin xMin])}]
        set pin_y0 [expr {min($pin_y0, [$pin yMin])}]
        set pin_x1 [expr {max($pin_x1, [$pin xMax])}]
        set pin_y1 [expr {max($pin_y1, [$pin yMax])}]
    }
    set gaps [list \
        [list south [expr {$pin_y0 - [$box yMin]}]] \
        [list north [expr {[$box yMax] - $pin_y1}]] \
        [list west [expr {$pin_x0 - [$box xMin]}]] \
        [list east [expr {[$box xMax] - $pin_x1}]]]
    lindex [lsort -integer -index 1 $gaps] 0 0
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set edges [dict create \
        west [expr {[$box xMin] / double($dbu) - $macro_halo}] \
        south [expr {[$box yMin] / double($dbu) - $macro_halo}] \
        east [expr {[$box xMax] / double($dbu) + $macro_halo}] \
        north [expr {[$box yMax] / double($dbu) + $macro_halo}]]
    set side [pin_side $inst]
    set grow [expr {$pin_edge_keepout - $macro_halo}]
    dict set edges $side [expr {[dict get $edges $side] + ($side in {east north} ? $grow : -$grow)}]
    set region [list \
        [expr {max([dict get $edges west], $core_x0)}] \
        [expr {max([dict get $edges south], $core_y0)}] \
        [expr {min([dict get $edges east], $core_x1)}] \
        [expr {min([dict get $edges north], $core_y1)}]]
    create_blockage -region $region
    lappend keepouts [list [$inst getName] [$inst getOrient] $side {*}$region]
}

# PINS
set est8_box [[macro_of est8] getBBox]
set res4_box [[macro_of res4_above] getBBox]
set est16_box [[macro_of est16_odd] getBBox]
set res16_box [[macro_of res16_even] getBBox]
set pin_clearance [expr {$macro_halo + $pin_edge_keepout}]
set north_bottom [expr {$north_y - $pin_clearance}]
set west_span [list [expr {[$est8_box yMax] / double($dbu) + $pin_clearance}] $north_bottom]
set east_span [list [expr {[$res4_box yMax] / double($dbu) + $pin_clearance}] $north_bottom]
set south_span [list \
    [expr {[$est16_box xMax] / double($dbu) + $pin_clearance}] \
    [expr {[$res16_box xMin] / double($dbu) - $pin_clearance}]]

set west_pins {}
set east_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[string match in_* $name]} {
        lappend west_pins $name
    } elseif {[string match out_* $name]} {
        lappend east_pins $name
    } else {
        lappend south_pins $name
    }
}
# A level with a pin table keeps its positions; another gets them from the
# pin rule. Each must lie in the span of its edge.
if {$pin_table ne ""} {
    source $pin_table
} else {
    source flow/pin_rule.tcl
}
set placed_pins {}
foreach entry $pin_positions {
    lassign $entry name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    lappend placed_pins $name
}
foreach {side pins span} [list west $west_pins $west_span east $east_pins $east_span south $south_pins $south_span] {
    foreach name $pins {
        set index [lsearch -exact $placed_pins $name]
        if {$index < 0} {
            error "pins: $name has no position"
        }
        lassign [lindex $pin_positions $index] - - x y
        set along [expr {$side eq "south" ? $x : $y}]
        if {$along < [lindex $span 0] || $along > [lindex $span 1]} {
            error [format "pins: %s at %.2f um lies outside the %s span %.2f to %.2f" $name $along $side {*}$span]
        }
    }
}
if {[llength $placed_pins] != [llength $west_pins] + [llength $east_pins] + [llength $south_pins]} {
    error "pins: the table names [llength $placed_pins] pins, the design has a different count"
}

# SCAN FLOPS
source flow/scan_swap.tcl

# REPORTS
set report [open $build/reports/floorplan.rpt w]
puts $report [format "core %.2f x %.2f um at (%.2f, %.2f), die %.2f x %.2f um" \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_x0 $core_y0 $die_x1 $die_y1]
puts $report [format "%-22s %-6s %-6s %s" macro orient pins keep-out]
foreach keepout $keepouts {
    lassign $keepout name orient side x0 y0 x1 y1
    puts $report [format "%-22s %-6s %-6s %.2f %.2f %.2f %.2f" $name $orient $side $x0 $y0 $x1 $y1]
}
foreach {side pins span} [list west $west_pins $west_span east $east_pins $east_span south $south_pins $south_span] {
    puts $report [format "%-5s %3d pins from %.2f to %.2f um" $side [llength $pins] {*}$span]
}
puts $report "scan flops $scan_swapped, plain flops left $scan_left"
close $report
report_design_area

write_db $build/floorplan.odb
