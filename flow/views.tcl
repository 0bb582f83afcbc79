source flow/setup.tcl
read_db $build/final.odb
set views $build/views

# ABSTRACT AND NETLIST
write_abstract_lef $views/$design.lef
write_verilog -remove_cells $fill_cells $views/$design.v

# PARASITICS
# The kit's extraction rules hold one nominal model. The slow and fast
# corners take the same extraction with its capacitance scaled by 1.12 and
# 0.88, as sign-off derives them, through the capacitance unit of the file.
extract_parasitics -ext_model_file $rcx_rules
write_spef $views/${design}_typical.spef
set channel [open $views/${design}_typical.spef]
set nominal [read $channel]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled]} {
        error "views: no capacitance unit of 1 PF in the extracted parasitics"
    }
    set channel [open $views/${design}_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
}
