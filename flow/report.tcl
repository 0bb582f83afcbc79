proc report_stage {stage} {
    global build scan_flops
    set reports $build/reports
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]

    # CELLS
    set cells 0
    set buffers 0
    set scan 0
    set gates 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set name [$master getName]
        if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^sg13g2_(buf|dlygate)} $name]} {
            incr buffers
        } elseif {$name in [dict values $scan_flops]} {
            incr scan
        } elseif {$name eq "sg13g2_slgcp_1"} {
            incr gates
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
    set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]

    # TIMING
    set setup_wns [worst_slack -max -corner slow]
    set setup_tns [total_negative_slack -max -corner slow]
    set hold_slow [worst_slack -min -corner slow]
    set hold_fast [worst_slack -min -corner fast]
    report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} \
        -format full_clock_expanded > $reports/${stage}_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        > $reports/${stage}_hold.rpt
    report_checks -path_delay max -corner slow -group_path_count 200 -sort_by_slack -format end > $reports/${stage}_endpoints.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

    set summary [format "stage %s setup_wns %.3f setup_tns %.3f hold_slow %.3f hold_fast %.3f cells %d buffers %d scan_flops %d clock_gates %d cell_area %.0f macro_area %.0f utilization %.1f" \
        $stage $setup_wns $setup_tns $hold_slow $hold_fast $cells $buffers $scan $gates $cell_area $macro_area $utilization]
    set file [open $reports/$stage.summary w]
    puts $file $summary
    close $file
    puts $summary
}

proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Returns how much earlier than the registers' mean the earliest macro is clocked.
proc report_clock_tree {stage} {
    global build
    set block [ord::get_db_block]
    set file [open $build/reports/${stage}_clock.rpt w]
    puts $file [with_output_to_variable latency {report_clock_latency}]
    puts $file [with_output_to_variable skew {report_clock_skew -setup}]

    set total 0.0
    set count 0
    foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        set total [expr {$total + [clock_arrival $pin]}]
        incr count
    }
    set mean [expr {$total / $count}]
    puts $file [format "mean clk arrival at %d registers %.3f ns" $count $mean]
    puts $file [format "%-26s %8s %8s" "macro clock pin" arrival early]
    set earliest -1e9
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach name {A_CLK B_CLK} {
            if {[$inst findITerm $name] eq "NULL"} continue
            set arrival [clock_arrival [get_pins [$inst getName]/$name]]
            set early [expr {$mean - $arrival}]
            set earliest [expr {max($earliest, $early)}]
            puts $file [format "%-26s %8.3f %8.3f" [$inst getName]/$name $arrival $early]
        }
    }
    close $file
    return $earliest
}
