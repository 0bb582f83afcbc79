# FLOORPLAN
# The outline is frozen at the derivative's RTL freeze: (macro area + routed
# cell area) / 0.50 at 1.6:1. The cell area is that of every standard cell but
# the fill cells in its first routed run (uhd-first-pass), (1,283,960 +
# 543,072) um2 / 0.50 = 3,654,064 um2, rounded to whole sites and rows.
set core_width 2417.76
set core_height 1512.00
# The derivative instantiates the base level as u_edelweiss, so its macros and
# registers carry that prefix.
set instance_prefix u_edelweiss.
# The pins were placed by the rule in flow/pin_rule.tcl on the frozen outline,
# and its table is kept from the RTL freeze on, so that the chip's wiring to
# the block stays as it is.
set pin_table flow/levels/edelweiss_uhd_pins.tcl

# POWER GRID
# Most VDD! stripes of the 1P macros run only over the 38.83 um band at their
# pin edge (47.05 um on the 2P), so a strap pitch of 52.92 um (Metal5) or
# 50.4 um (TopMetal1) can pass a band by. These offsets put a Metal5 strap of
# each net across the bands of both rows, and a TopMetal1 VDD strap across
# the bands of both rotated macros (x = 335.16 and 2,099.16 um).
set metal5_strap_offset_rows 6
set top_strap_offset 37.8

# SPARES
# The north row stands 336.46 um deep, so windows of a quarter of the core
# height along it would keep only 23 um under its keep-out, too little for a
# group. Windows of a third (486 x 506.5 um) keep 150 um there and free rows in
# every window: 15 grid groups, 472 spares with the unit and output groups.
set spare_grid {5 3}
set spare_regions {
    apb unit {^u_edelweiss\.u_apb_registers\.}
    sequencer unit {^u_edelweiss\.u_level_sequencer\.}
    select unit {^u_edelweiss\.u_resolver\.sum|^u_edelweiss\.u_row_fetch\.result_data}
    address unit {^u_edelweiss\.u_row_fetch\.[a-z_]*address}
    output_0 output {^u_edelweiss\.u_output_stream\.out_data\\\[([0-9]|10)\\\]}
    output_1 output {^u_edelweiss\.u_output_stream\.out_data\\\[}
}
