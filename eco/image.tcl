source flow/settings.tcl

set list_file [open $macro_list]
set macros [split [string trim [read $list_file]] "\n"]
close $list_file
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
    read_lef $macro_dir/lef/$macro.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# AREA
# The output register's flops and the spares that the ECO uses (those whose
# output is connected), with a margin of 15 um
set boxes {}
set used {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set in_use 0
    if {[string match "spare_*" $name] && ![string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set in_use 1
            }
        }
    }
    if {$in_use} {
        lappend used $name
    }
    if {$in_use || [string match "u_output_stream.out_data*" $name]} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set margin [expr {15 * $dbu}]
set x0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin) / double($dbu)}]
set y0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin) / double($dbu)}]
set x1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin) / double($dbu)}]
set y1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin) / double($dbu)}]
puts "image: area $x0 $y0 $x1 $y1 um"

# Cell outlines only, with the used spares in the first highlight color and
# the register's flops in the second. The selection needs a session with the
# GUI.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
foreach name $used {
    select -type Inst -name $name -highlight 0
}
select -type Inst -name "u_output_stream.out_data*" -highlight 1
save_image -area [list $x0 $y0 $x1 $y1] -width 900 $::env(IMAGE)
