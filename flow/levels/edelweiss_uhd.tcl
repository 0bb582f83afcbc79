# FLOORPLAN
# Provisional outline at 1.6:1 and 50%: (1,283,960 um2 of macros + 560,000 um2
# of routed cells) / 0.50 = 3,687,920 um2. It is fixed at the derivative's RTL
# freeze from the cell area of its first routed run.
set core_width 2430
set core_height 1520
# The derivative instantiates the base level as u_edelweiss, so its macros and
# registers carry that prefix.
set instance_prefix u_edelweiss.
# No chip wiring to the derivative exists yet, so its pins are placed by the
# rule in flow/pin_rule.tcl, which writes the table to the build.
set pin_table ""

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
