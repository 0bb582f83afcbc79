# One line for each port, clock and check: the worst slack of the paths that
# start or end at the port, and the arrival at the port on that path. Paths
# under a path delay exception are bounds, the others budget checks.
proc report_port_checks {} {
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set name [get_full_name $port]
        set input [expr {[get_property $port direction] eq "input"}]
        foreach clock [all_clocks] {
            foreach {check delay} {setup max hold min} {
                if {$input} {
                    set ends [find_timing_paths -from $port -to $clock -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
                } else {
                    set ends [find_timing_paths -from $clock -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
                }
                set worst {}
                foreach end $ends {
                    set kind [expr {[$end is_path_delay] ? "bound" : "budget"}]
                    set slack [get_property $end slack]
                    if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
                        set start [lindex [get_property $end points] 0]
                        dict set worst $kind [list $slack [get_property $start arrival]]
                    }
                }
                dict for {kind figures} $worst {
                    puts "VIEWS PORT $name [get_name $clock] $check $kind [join $figures]"
                }
            }
        }
    }
}
