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

# A run that writes one corner's timing model loads that corner alone.
if {[info exists ::env(CORNER)]} {
    set cell_libs [dict filter $cell_libs key $::env(CORNER)]
}
define_corners {*}[dict keys $cell_libs]
dict for {corner lib} $cell_libs {
    read_liberty -corner $corner $lib
    foreach macro $macros {
        read_liberty -corner $corner $macro_dir/lib/${macro}_[dict get $macro_corners $corner].lib
    }
}
set_dont_use $dont_use

# A constraint that matches nothing is only a warning of the timer, so the
# flow stops on it here.
proc read_constraints {} {
    global func_sdc
    with_output_to_variable messages {read_sdc $func_sdc}
    puts -nonewline $messages
    if {[regexp -line {^\[WARNING STA-\d+\] .* not found\.$} $messages unmatched]} {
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
