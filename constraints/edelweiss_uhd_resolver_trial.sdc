# RESOLVER ALONE
# Only the trial synthesis of the UHD derivative reads this file, to count the
# resolver's cells at the derivative's core clock.
create_clock -name clk -period 10.101 [get_ports clk]
