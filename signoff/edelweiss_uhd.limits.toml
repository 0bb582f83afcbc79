kind = "block"
kit = "ihp-sg13g2"
cells = 62000  # ceiling at twice the 31,000-cell estimate of the block

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# FUNCTIONAL CLOCKS
# 99 MHz, a third of the 297 MHz pixel clock of 2160p30
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 10.101
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# SCAN SHIFT CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# FUNCTIONAL PORT BUDGETS
# The core ports keep the base chip's shares of the core cycle.
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["fld_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# SCAN SHIFT PORT BUDGETS
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

# 640x360 FIELD AT ONE BLOCK EVERY TWO CYCLES
[[goal]]
figure = "bench_field_cycles"
max = 40000

# FOUR 1P 512x32, FIVE 1P 1024x32 AND ONE 2P 1024x32
[[goal]]
figure = "macro_area_um2"
min = 1283800
max = 1284100

# OUTLINE FROZEN AT RTL FREEZE, DIE 2,458.08 x 1,557.36 um
[[goal]]
figure = "die_area_um2"
min = 3827950
max = 3828250
