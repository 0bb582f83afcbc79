source flow/settings.tcl
source tests/views/report.tcl

# ROUTED LAYOUT
set list_file [open $macro_list]
set macros [split [string trim [read $list_file]] "\n"]
close $list_file
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
    read_lef $macro_dir/lef/$macro.lef
}
read_def $::env(ROUTED_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
puts "VIEWS DIE [$block getName] [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDefUnits]"

# PINS
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    puts "VIEWS PIN $name [$bterm getIoType] [$bterm getSigType]"
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            report_box SHAPE $name $box
        }
    }
}
puts "VIEWS END"
