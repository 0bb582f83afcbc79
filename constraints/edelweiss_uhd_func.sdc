# CLOCKS

# 99 MHz, a third of the 297 MHz pixel clock of 2160p30
set clk_period 10.101
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

set pclk_period 20.0
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# ON-CHIP VARIATION

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS

# Sign-off holds both test controls low here. Synthesis and layout read this file without SIGNOFF_MODE and
# leave them free, so that the scan enable tree and the shift paths are repaired with the functional ones.
# test_mode is static, so there it is bounded like a reset, by one pclk period.
if {[info exists ::SIGNOFF_MODE]} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_input_delay -clock clk 0.0 [get_ports test_mode]
    set_max_delay -ignore_clock_latency -from [get_ports test_mode] $pclk_period
    set_false_path -hold -from [get_ports test_mode]
}

# PORT ELECTRICALS

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS

# The core ports keep the base level's shares of the core cycle.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set estimator_budget [expr {0.65 * $clk_period}]
set stream_budget [expr {0.45 * $clk_period}]
set strobe_budget [expr {0.40 * $clk_period}]

# ESTIMATOR INPUT

set estimator_inputs [get_ports {in_data* in_level* in_row_start in_field_start in_valid}]
set_input_delay {*}$core -max $estimator_budget $estimator_inputs
set_input_delay {*}$core -min 0.0 $estimator_inputs
set_output_delay {*}$core -max $estimator_budget [get_ports in_ready]
set_output_delay {*}$core -min 0.0 [get_ports in_ready]

# OUTPUT STREAM

set stream_outputs [get_ports {out_data* out_row_start out_valid}]
set_output_delay {*}$core -max $stream_budget $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs
set_input_delay {*}$core -max $stream_budget [get_ports out_ready]
set_input_delay {*}$core -min 0.0 [get_ports out_ready]

# FIELD STROBES

set_input_delay {*}$core -max $strobe_budget [get_ports fld_start]
set_input_delay {*}$core -min 0.0 [get_ports fld_start]
set_output_delay {*}$core -max $strobe_budget [get_ports fld_done]
set_output_delay {*}$core -min 0.0 [get_ports fld_done]

# APB

set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb -max 8.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 8.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# SCAN

set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max [expr {0.5 * $clk_period}] $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max [expr {0.5 * $clk_period}] $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

set_input_delay {*}$apb -max [expr {0.5 * $pclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max [expr {0.5 * $pclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]

# scan_en is timed against clk. In layout, where it is free, its loads in the pclk domain are bounded by one
# pclk period. Sign-off holds it low here and times it in the shift mode, against both clocks at the shift budget.
set_input_delay {*}$core -max [expr {0.5 * $clk_period}] [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
if {![info exists ::SIGNOFF_MODE]} {
    set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk] $pclk_period
}

# RESETS

# Both resets assert asynchronously and are released through two-stage synchronizers. Each gets a zero input
# delay, so that it counts as constrained, and is then bounded by one period of its own clock without clock
# latency, with no hold or removal check.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$apb 0.0 [get_ports presetn]
set_max_delay -ignore_clock_latency -from [get_ports presetn] $pclk_period
set_false_path -hold -from [get_ports presetn]

# CLOCK DOMAIN CROSSINGS

# Every crossing between the asynchronous clocks passes a two-stage synchronizer or is held stable behind a
# synchronized request. Each path is bounded by one core period without clock latency, so that the held data
# settles before the request is seen, and its hold check is dropped.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
