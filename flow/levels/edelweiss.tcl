# FLOORPLAN
# The outline is frozen at RTL freeze: (macro area + routed cell area) / 0.50
# at 1.6:1. The cell area is that of every standard cell but the fill cells in
# the routed layout of the last run before the freeze (folded products, seven
# candidates), (747,204 + 545,851) um2 / 0.50 = 2,586,110 um2, rounded to
# whole sites and rows.
set core_width 2034.24
set core_height 1270.08
set instance_prefix ""
# The pins keep the positions of release 1.2, so that the chip's wiring to the
# block stays as it is.
set pin_table flow/pin_positions.tcl

# POWER GRID
set metal5_strap_offset_rows 3
set top_strap_offset 12.6

# SPARES
set spare_grid {5 4}
# Each region is found by a regular expression on register names. The first
# output group stands at the cost bits, the second at the whole register.
set spare_regions {
    apb unit {^u_apb_registers\.}
    sequencer unit {^u_level_sequencer\.}
    select unit {^u_resolver\.sum|^u_row_fetch\.result_data}
    address unit {^u_row_fetch\.[a-z_]*address}
    output_0 output {^u_output_stream\.out_data\\\[([0-9]|10)\\\]}
    output_1 output {^u_output_stream\.out_data\\\[}
}
