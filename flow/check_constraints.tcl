source flow/setup.tcl

# CONSTRAINT CHECK OF THE SPARE FLOPS
# The layout program's timer lists the spare flops' tied clock pins as
# registers with no clock. This check runs the timer's own setup check in
# each mode, as sign-off sets it, and passes only where every register clock
# pin without a clock belongs to a spare flop whose clock, reset and data sit
# on a tie net of its group driven by a tie-low cell. Any other finding fails.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
set mode $::env(CHECK_MODE)
set mode_sdc [dict get [dict create func $func_sdc shift $::env(SHIFT_SDC)] $mode]
read_db $build/$stage.odb
set block [ord::get_db_block]

# Planted faults for the check's own test, in memory only.
if {[info exists ::env(CHECK_FAULT)]} {
    switch $::env(CHECK_FAULT) {
        open_clock {
            foreach inst [$block getInsts] {
                if {[string match ${instance_prefix}u_output_stream.out_data* [$inst getName]]} {
                    [$inst findITerm CLK] disconnect
                    break
                }
            }
        }
        spare_clock_floating {
            foreach inst [$block getInsts] {
                if {[string match spare_*_dfrbp_1_* [$inst getName]]} {
                    [[$inst findITerm CLK] getNet] setDoNotTouch 0
                    [$inst findITerm CLK] disconnect
                    break
                }
            }
        }
        spare_reset_free {
            foreach inst [$block getInsts] {
                if {[string match spare_*_dfrbp_1_* [$inst getName]]} {
                    set net [odb::dbNet_create $block fault_reset]
                    [[$inst findITerm RESET_B] getNet] setDoNotTouch 0
                    [$inst findITerm RESET_B] disconnect
                    [$inst findITerm RESET_B] connect $net
                    break
                }
            }
        }
        default {
            error "check constraints: no fault $::env(CHECK_FAULT)"
        }
    }
}

proc spare_flop_tied {inst} {
    set group ""
    regexp {^spare_(.+)_dfrbp_1_\d+$} [$inst getName] -> group
    if {$group eq ""} {
        return 0
    }
    foreach pin {CLK RESET_B D} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || ![string match spare_${group}_tie_* [$net getName]]} {
            return 0
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [[$iterm getInst] getMaster]
            }
        }
        if {[llength $drivers] != 1 || [[lindex $drivers 0] getName] ne "sg13g2_tielo"} {
            return 0
        }
    }
    return 1
}

set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_*_dfrbp_1_* [$inst getName]]} {
        incr spare_flops
    }
}

# SETUP CHECK
set failures {}
set ::SIGNOFF_MODE $mode
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $mode_sdc
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}
# Only the list of register clock pins without a clock is judged here. The
# other lists of the setup check stay with sign-off's items, which pass.
with_output_to_variable findings {check_setup -verbose}
set tied 0
set section ""
foreach line [split $findings "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb heading]} {
        set section $heading
        continue
    }
    if {![string match "unclocked register/latch pin*" $section]} continue
    if {[regexp {^(\S+)/CLK$} $line -> name]} {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [spare_flop_tied $inst]} {
            incr tied
            continue
        }
    }
    lappend failures $line
}
if {$tied != $spare_flops} {
    lappend failures "$tied tied spare flop clocks listed, the layout has $spare_flops spare flops"
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "check constraints: FAIL $mode: $failure"
    }
    error "check constraints: $mode: [llength $failures] findings"
}
puts "check constraints: PASS, $stage layout, mode $mode, $tied register clock pins without a clock, all of them tied spare flops"
