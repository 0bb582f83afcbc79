source flow/setup.tcl
read_db $build/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring

# Metal5 straps run parallel to the rails, so each one is centred between two
# rails: a strap over a rail blocks that rail's via stack to TopMetal1.
set block [ord::get_db_block]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double([$block getDefUnits])}]
set metal5_strap_pitch [expr {$metal5_strap_pitch_rows * $row_height}]
set metal5_strap_offset [expr {$metal5_strap_offset_rows * $row_height + ($row_height - $metal5_strap_width) / 2}]
add_pdn_stripe -grid core -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
    -offset $metal5_strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
    -offset $top_strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRIDS
set upright {}
set rotated {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
        lappend rotated [$inst getName]
    } else {
        lappend upright [$inst getName]
    }
}

# Upright macros take the east-west Metal5 straps across their upright Metal4
# supply pins.
define_pdn_grid -macro -name upright -instances $upright -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid upright -layers {Metal4 Metal5}

# On the rotated macros the Metal4 supply stripes run east to west, parallel to
# Metal5, so the north-south TopMetal1 straps reach them by stacked vias.
define_pdn_grid -macro -name rotated -instances $rotated -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid rotated -layers {Metal4 TopMetal1}

pdngen

# MACRO SUPPLY PINS
# A stripe counts as connected when a via of its own net lands on it from above.
set report [open $build/reports/pdn_macros.rpt w]
puts $report [format "%-22s %-6s %-10s %s" macro orient pin "connected stripes"]
set unconnected 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set vias {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                if {[[$via getBottomLayer] getName] ne "Metal4"} continue
                lappend vias [$sbox getBox]
            }
        }
        set stripes 0
        set connected 0
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "Metal4"} continue
                set stripe [$geometry getBox]
                $transform apply $stripe
                incr stripes
                foreach box $vias {
                    if {[$box xMin] < [$stripe xMax] && [$box xMax] > [$stripe xMin]
                        && [$box yMin] < [$stripe yMax] && [$box yMax] > [$stripe yMin]} {
                        incr connected
                        break
                    }
                }
            }
        }
        puts $report [format "%-22s %-6s %-10s %d of %d" [$inst getName] [$inst getOrient] \
            [[$iterm getMTerm] getName] $connected $stripes]
        if {$connected < $stripes} {
            incr unconnected [expr {$stripes - $connected}]
        }
    }
}
close $report
puts "pdn: $unconnected macro supply stripes without a via"

# GRID CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/reports/pdn_$net.rpt
}
if {$unconnected > 0} {
    error "pdn: $unconnected macro supply stripes are not connected"
}

write_db $build/pdn.odb
