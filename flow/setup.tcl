source flow/settings.tcl
set_thread_count $threads

# LIBRARIES
set list_file [open $macro_list]
set macros [split [string trim [read $list_file]] "\n"]
close $list_file
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
    read_lef $macro_dir/lef/$macro.lef
}

# A run that writes one corner's timing view loads that corner alone.
set corners $flow_corners
if {[info exists ::env(CORNER)]} {
    set corners [list $::env(CORNER)]
}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner [dict get $cell_libs $corner]
    foreach macro $macros {
        read_liberty -corner $corner $macro_dir/lib/${macro}_[dict get $macro_corners $corner].lib
    }
}
set_dont_use $dont_use

# A constraint that matches nothing is only a warning of the timer, so the
# flow stops on it here. The timer may add a suggestion behind the message.
proc read_constraints {{file ""}} {
    global func_sdc
    if {$file eq ""} {
        set file $func_sdc
    }
    with_output_to_variable messages {read_sdc $file}
    puts -nonewline $messages
    if {[regexp -line {^\[WARNING STA-\d+\] .* not found\..*$} $messages unmatched]} {
        error "constraints: $unmatched"
    }
}

# A stage after the clock tree reads the constraints with the tree built, so
# that the port delays count from the registers' mean clock arrival.
proc load_stage {stage {tree_built 0}} {
    global build rc_script signal_layers clock_layers
    read_db $build/$stage.odb
    set ::clock_tree_built $tree_built
    read_constraints
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $rc_script
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Hold into the SRAMs is repaired with extra margin, given as hold uncertainty
# on the macro clock pins alone, and taken off again for the reports.
proc set_macro_hold_margin {margin} {
    global hold_uncertainty
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach name {A_CLK B_CLK} {
            if {[$inst findITerm $name] ne "NULL"} {
                lappend pins [get_pins [$inst getName]/$name]
            }
        }
    }
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $margin}] $pins
}

# The grid check follows shapes alone, so a cell whose supply pin has lost its
# net passes it. Each pin is therefore held to a net of its own kind.
proc check_supply_pins {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [$iterm getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        error "supply: [llength $open] supply pins without a supply net, first [lrange $open 0 4]"
    }
    puts "supply: every supply pin is connected"
}
