# RESOLVER ALONE
# Only the trial synthesis reads this file, to count the resolver's cells at
# the core clock.
create_clock -name clk -period 8.4175 [get_ports clk]
