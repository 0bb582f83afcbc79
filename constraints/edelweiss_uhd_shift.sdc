# CLOCKS

set shift_period 50.0
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# ON-CHIP VARIATION

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS

# test_mode is high for the whole test, so the reset synchronizers are bypassed. The raw resets then reach every
# flop, and the tester keeps them inactive for the whole test, so they are held here and carry no timing. scan_en
# is left free, because it falls for every capture and rises again for the next shift. The shift paths, the
# capture paths and the paths from scan_en itself are all timed at the shift period.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# PORT ELECTRICALS

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set shift_budget [expr {0.4 * $shift_period}]

# CORE CLOCK PORTS

set core_inputs [get_ports {in_data* in_level* in_row_start in_field_start in_valid out_ready fld_start
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {in_ready out_data* out_row_start out_valid fld_done
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $shift_budget $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $shift_budget $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# APB CLOCK PORTS

set apb_inputs [get_ports {paddr* psel penable pwrite pwdata* scan_in[7]}]
set apb_outputs [get_ports {prdata* pready pslverr scan_out[7]}]
set_input_delay {*}$apb -max $shift_budget $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max $shift_budget $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# SCAN ENABLE

# scan_en reaches the scan flops, the clock gates and the macro enables of both domains, so it gets the shift
# budget against each clock, with its hold check.
set_input_delay {*}$core -max $shift_budget [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb -max $shift_budget -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0.0 -add_delay [get_ports scan_en]

# CLOCK DOMAIN CROSSINGS

# No scan chain mixes the clocks, and the functional crossings carry nothing while the flops shift. They keep
# the functional treatment, with one shift period as the bound and no hold check, because the two clocks have
# no stated phase relation in shift.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $shift_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $shift_period
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
