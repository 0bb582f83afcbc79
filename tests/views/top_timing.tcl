source flow/settings.tcl
source tests/views/port_checks.tcl
set corner $::env(CORNER)
set top $::env(TOP_NAME)

# TEST TOP
# The layout program also reads the abstract, so that the instance links to
# a placeable macro as well as to the timing model.
set layout_session [expr {[info commands read_lef] ne ""}]
if {$layout_session} {
    read_lef $tech_lef
    read_lef $::env(VIEWS_LEF)
}
read_liberty [dict get $cell_libs $corner]
read_liberty $::env(VIEWS_LIBERTY)
read_verilog $::env(TOP_NETLIST)
link_design $top

# LINKED INSTANCE
set instance [lindex [get_cells *] 0]
if {[llength [get_cells *]] != 1} {
    error "top: [llength [get_cells *]] instances, not one"
}
set cell [get_property $instance liberty_cell]
puts "VIEWS INSTANCE [get_full_name $instance] [get_property $cell name] [get_name [get_property $cell library]]"
foreach pin [get_pins -of_objects $instance] {
    puts "VIEWS MODEL_PIN [get_property $pin name] [get_property $pin direction]"
}
if {$layout_session} {
    set master [[[ord::get_db_block] findInst [get_full_name $instance]] getMaster]
    puts "VIEWS MASTER [$master getName] [$master getType] [$master getWidth] [$master getHeight]"
}

read_sdc $::env(TOP_SDC)
report_port_checks
puts "VIEWS END"
