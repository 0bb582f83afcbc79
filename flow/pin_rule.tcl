# PIN RULE
# Each edge takes its pins in name order, bus bits in order, two tracks apart
# and centred in the span that the macros leave on that edge. The table is
# written to the build in the form of a frozen one, so that it can be
# committed as the level's pin table when its outline is frozen.
set pin_positions {}
set edges [list \
    west $west_pins $west_span Metal3 [expr {2 * $track_pitch_y}] \
    east $east_pins $east_span Metal3 [expr {2 * $track_pitch_y}] \
    south $south_pins $south_span Metal2 [expr {2 * $track_pitch_x}]]
foreach {side pins span layer pitch} $edges {
    set pins [lsort -dictionary $pins]
    set middle [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
    set track [expr {$side eq "south" ? $track_pitch_x : $track_pitch_y}]
    set first [expr {round(($middle - ([llength $pins] - 1) * $pitch / 2) / $track) * $track}]
    set index 0
    foreach name $pins {
        set along [expr {round(($first + $index * $pitch) * 1000) / 1000.0}]
        switch $side {
            west {lappend pin_positions [list $name $layer 0.36 $along 0.72 0.2]}
            east {lappend pin_positions [list $name $layer [expr {$die_x1 - 0.36}] $along 0.72 0.2]}
            south {lappend pin_positions [list $name $layer $along 0.36 0.2 0.72]}
        }
        incr index
    }
}

set table [open $build/pin_positions.tcl w]
puts $table "# Written by the floorplan stage from flow/pin_rule.tcl; name, layer, centre x and y, width and height in um."
puts $table "set pin_positions \{"
foreach entry [lsort -index 0 $pin_positions] {
    lassign $entry name layer x y width height
    puts $table [format "    {{%s} %s %.3f %.3f %.3f %.3f}" $name $layer $x $y $width $height]
}
puts $table "\}"
close $table
