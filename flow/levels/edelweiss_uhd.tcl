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

# SPARES
set spare_regions {
    apb unit {^u_edelweiss\.u_apb_registers\.}
    sequencer unit {^u_edelweiss\.u_level_sequencer\.}
    select unit {^u_edelweiss\.u_resolver\.sum|^u_edelweiss\.u_row_fetch\.result_data}
    address unit {^u_edelweiss\.u_row_fetch\.[a-z_]*address}
    output_0 output {^u_edelweiss\.u_output_stream\.out_data\\\[([0-9]|10)\\\]}
    output_1 output {^u_edelweiss\.u_output_stream\.out_data\\\[}
}
