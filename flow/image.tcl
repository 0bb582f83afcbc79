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

# Supply nets are hidden, so the cells between the straps stay visible.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
