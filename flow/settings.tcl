# DESIGN
set design $::env(DESIGN)
set build $::env(BUILD)
set threads $::env(THREADS)
set func_sdc $::env(FUNC_SDC)

# Each level's own outline, names and pins, by stage, in flow/levels/
source flow/levels/$design.tcl

# KIT
set kit $::env(PDK_ROOT)/ihp-sg13g2
set tech_lef $kit/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set cell_libs [dict create \
    slow $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    typical $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    fast $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set macro_corners [dict create slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C]
set flow_corners {slow fast}
set macro_list $build/kit/macros.txt
set macro_dir $build/kit
set rc_script $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set rcx_rules $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# FLOORPLAN
set site CoreSite
set core_margin 20
set macro_halo 10
set pin_edge_keepout 20
set macro_gap 20
set side_lift 40.32  ;# 96 tracks of 0.42 um, a 30 um band of rows
set macro_orientations {
    est4_0 R0 est4_1 R0 res8_even R0 res8_odd R0
    est16_even MX est16_odd MX res16_even MX res16_odd MX
    est8 R90 res4_above R270
}
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal1-Metal5
set clock_layers Metal2-Metal5

# SCAN
set scan_chains 8
set scan_flops {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_bin_height 15.12

# POWER GRID
set rail_width 0.44
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.5
set metal5_strap_width 1.2
set metal5_strap_pitch_rows 14
set top_strap_width 4.0
set top_strap_pitch 50.4

# PLACEMENT
set place_density 0.60
set tie_separation 2
set setup_margin 0.0
# Sign-off's slow corner takes the nominal wire capacitance times 1.12, and
# detailed routes run longer than their estimates, so design repair keeps a
# share of each slew and capacitance limit in hand.
set slew_margin 15
set cap_margin 15

# SPARES
# Groups of spare cells on a grid over the core and beside the logic that
# likely fixes touch (plan, Spare cells and ECOs). The grid and the regions
# are the level's.
set spare_row_cells 6
set spare_tie_fanout 8
set spare_mix {
    grid {inv_1 1 buf_1 1 buf_4 1 nand2_1 1 nor2_1 1 and2_1 1 or2_1 1 xor2_1 1 xnor2_1 1 a21oi_1 1 o21ai_1 1
        mux2_1 1 dfrbp_1 1}
    unit {inv_1 2 buf_1 2 buf_4 2 nand2_1 2 nor2_1 2 and2_1 2 or2_1 2 xor2_1 2 xnor2_1 2 a21oi_1 2 o21ai_1 2
        mux2_1 2 dfrbp_1 2}
    output {inv_1 2 buf_1 1 buf_4 2 nand2_1 3 nor2_1 3 and2_1 2 or2_1 6 xor2_1 1 xnor2_1 1 a21oi_1 1 o21ai_1 1
        mux2_1 1 dfrbp_1 1}
}

# CLOCK TREE
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
# The tree builder places its own buffers along long wires. A forced distance of
# 151 um (40 rows) built 21 levels and 908 buffers, against 8 levels and about
# 600 without it, and cost 3 mW of clock power on the workload. The leaves aim
# at 140 ps at the slow corner, which stays under sign-off's 150 ps clock slew
# at the typical corner and lets smaller buffers drive them.
set cts_sink_slew 0.14
set macro_early_limit 0.4
set cts_max_skew 0.2
set hold_margin 0.0
set hold_uncertainty 0.05  ;# the constraints' own hold uncertainty
set macro_hold_margin 0.1

# ROUTING
set layer_adjustments {Metal1 0.5 Metal2 0.3 Metal3 0.3 Metal4 0.3 Metal5 0.3}
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set antenna_rounds 3
set route_seed 42

# FINISHING
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
