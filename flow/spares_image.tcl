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

# Cell outlines only, with every spare cell in the first highlight color. The
# selection needs a session with the GUI.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
select -type Inst -name "spare_*" -highlight 0
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 900 $::env(IMAGE)
