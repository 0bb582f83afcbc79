# SPARE CELLS
# Sourced by the placement stage after global placement, the scan chains and
# the tie repair, so that neither the chains nor the tie repair take a spare.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc spare_master {kind} {
    set master [[ord::get_db] findMaster sg13g2_$kind]
    if {$master eq "NULL"} {
        error "spares: the kit has no cell sg13g2_$kind"
    }
    return $master
}

proc spare_inputs {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# OBSTACLES
# Macros with their halo, and the floorplan's keep-outs.
set obstacles {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc box_free {x0 y0 x1 y1} {
    global obstacles core
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        return 0
    }
    foreach obstacle $obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            return 0
        }
    }
    return 1
}

# GROUP CELLS
# Logic cells in the plan's order, each kind as often as the mix says.
proc group_cells {kind} {
    global spare_mix
    set cells {}
    foreach {cell count} [dict get $spare_mix $kind] {
        for {set i 0} {$i < $count} {incr i} {
            lappend cells $cell
        }
    }
    return $cells
}

# Every spare input is tied low, and each tie cell drives at most
# spare_tie_fanout inputs, the fanout limit. Cells with the most inputs are
# packed first so that the group needs the fewest tie cells.
proc pack_ties {cells} {
    global spare_tie_fanout
    set sized {}
    foreach cell $cells {
        lappend sized [list $cell [llength [spare_inputs [spare_master $cell]]]]
    }
    set bins {}
    foreach entry [lsort -integer -decreasing -index 1 $sized] {
        lassign $entry cell inputs
        set placed 0
        for {set i 0} {$i < [llength $bins]} {incr i} {
            lassign [lindex $bins $i] load members
            if {$load + $inputs <= $spare_tie_fanout} {
                lset bins $i [list [expr {$load + $inputs}] [concat $members [list $cell]]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend bins [list $inputs [list $cell]]
        }
    }
    return $bins
}

proc group_width {bins} {
    global site_width spare_row_cells
    set widths {}
    set sequence {}
    foreach bin $bins {
        lappend sequence tielo {*}[lindex $bin 1]
    }
    lappend sequence tiehi
    set row 0
    set width 0
    set widest 0
    foreach cell $sequence {
        set width [expr {$width + [[spare_master $cell] getWidth] + 2 * $site_width}]
        if {[incr row] == $spare_row_cells} {
            set widest [expr {max($widest, $width)}]
            set row 0
            set width 0
        }
    }
    return [list [expr {max($widest, $width)}] [expr {int(ceil([llength $sequence] / double($spare_row_cells)))}]]
}

# CREATE A GROUP
# The cells stand in rows of spare_row_cells, every other row, centred on the
# group's point; detailed placement legalizes them with the rest.
proc create_group {group kind x y} {
    global block row_height site_width spare_row_cells core
    set bins [pack_ties [group_cells $kind]]
    lassign [group_width $bins] width rows
    set height [expr {2 * $rows * $row_height}]
    set x0 [expr {$x - $width / 2}]
    set y0 [expr {$y - $height / 2}]
    set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site_width) * $site_width}]
    set y0 [expr {[$core yMin] + (($y0 - [$core yMin]) / $row_height) * $row_height}]

    set cursor_x $x0
    set cursor_y $y0
    set in_row 0
    set created {}
    set counts {}
    set tie_index 0
    set held {}
    foreach bin $bins {
        set sequence [list tielo {*}[lindex $bin 1]]
        set net ""
        foreach cell $sequence {
            dict incr counts $cell
            set index [dict get $counts $cell]
            set name spare_${group}_${cell}_$index
            set master [spare_master $cell]
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation $cursor_x $cursor_y
            $inst setPlacementStatus PLACED
            if {$cell eq "tielo"} {
                set net [odb::dbNet_create $block spare_${group}_tie_[incr tie_index]]
                [$inst findITerm L_LO] connect $net
                lappend held $net $inst
            } else {
                foreach pin [spare_inputs $master] {
                    [$inst findITerm $pin] connect $net
                }
                if {![string match dfrbp* $cell]} {
                    lappend held $inst
                }
            }
            lappend created $inst
            set cursor_x [expr {$cursor_x + [$master getWidth] + 2 * $site_width}]
            if {[incr in_row] == $spare_row_cells} {
                set in_row 0
                set cursor_x $x0
                set cursor_y [expr {$cursor_y + 2 * $row_height}]
            }
        }
    }
    set inst [odb::dbInst_create $block [spare_master tiehi] spare_${group}_tiehi_1]
    $inst setLocation $cursor_x $cursor_y
    $inst setPlacementStatus PLACED
    lappend held $inst
    lappend created $inst

    # An odb object marked dont_touch refuses new connections, so the marks
    # come last.
    foreach object $held {
        $object setDoNotTouch 1
    }
    return $created
}

# Nearest point to (x, y), on a 10 um lattice inside the given window, where a
# group of the given size stands clear of every obstacle.
proc free_point {x y width height wx0 wy0 wx1 wy1} {
    global dbu
    set step [expr {10 * $dbu}]
    set best ""
    set best_distance ""
    for {set px $wx0} {$px <= $wx1} {incr px $step} {
        for {set py $wy0} {$py <= $wy1} {incr py $step} {
            set bx0 [expr {$px - $width / 2 - 2 * $step}]
            set by0 [expr {$py - $height / 2 - 2 * $step}]
            set bx1 [expr {$px + $width / 2 + 2 * $step}]
            set by1 [expr {$py + $height / 2 + 2 * $step}]
            if {![box_free $bx0 $by0 $bx1 $by1]} continue
            set distance [expr {hypot($px - $x, $py - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $px $py]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free point for a group of [expr {$width / $dbu}] x [expr {$height / $dbu}] um"
    }
    return $best
}

proc group_extent {kind} {
    global row_height
    lassign [group_width [pack_ties [group_cells $kind]]] width rows
    return [list $width [expr {2 * $rows * $row_height}]]
}

# GRID GROUPS
lassign $spare_grid columns grid_rows
set window_width [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set window_height [expr {([$core yMax] - [$core yMin]) / double($grid_rows)}]
set report {}
lassign [group_extent grid] width height
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $grid_rows} {incr row} {
        set wx0 [expr {round([$core xMin] + $column * $window_width)}]
        set wy0 [expr {round([$core yMin] + $row * $window_height)}]
        set wx1 [expr {round($wx0 + $window_width)}]
        set wy1 [expr {round($wy0 + $window_height)}]
        set x [expr {($wx0 + $wx1) / 2}]
        set y [expr {($wy0 + $wy1) / 2}]
        lassign [free_point $x $y $width $height $wx0 $wy0 $wx1 $wy1] px py
        set group grid_${column}_$row
        set cells [create_group $group grid $px $py]
        lappend report [list $group grid $px $py [llength $cells]]
    }
}

# GROUPS BESIDE THE LIKELY FIXES
# Each region's point is the centroid of its registers after global placement.
foreach {group kind pattern} $spare_regions {
    set sum_x 0
    set sum_y 0
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        lassign [$inst getLocation] ix iy
        incr sum_x $ix
        incr sum_y $iy
        incr found
    }
    if {$found == 0} {
        error "spares: no cell matches the $group region ($pattern)"
    }
    set x [expr {$sum_x / $found}]
    set y [expr {$sum_y / $found}]
    lassign [group_extent $kind] width height
    lassign [free_point $x $y $width $height [$core xMin] [$core yMin] [$core xMax] [$core yMax]] px py
    set cells [create_group $group $kind $px $py]
    lappend report [list $group $kind $px $py [llength $cells] $found]
}

# SUPPLIES AND REPORT
global_connect
set spare_count 0
set file [open $build/reports/spares.txt w]
puts $file [format "%-14s %-7s %10s %10s %6s" group kind x_um y_um cells]
foreach entry $report {
    lassign $entry group kind px py cells
    puts $file [format "%-14s %-7s %10.2f %10.2f %6d" $group $kind [expr {$px / double($dbu)}] \
        [expr {$py / double($dbu)}] $cells]
    incr spare_count $cells
}
puts $file "spare cells: $spare_count"
close $file
puts "spares: $spare_count cells in [llength $report] groups"
