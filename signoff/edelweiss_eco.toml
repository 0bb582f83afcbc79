include = ["signoff/edelweiss.limits.toml", "signoff/edelweiss.power.toml"]
name = "edelweiss-eco"
design = "$layout/design.json"
patience = 3

[vars]
layout = "build/edelweiss_eco"
frozen = "build/edelweiss"

# The patched copy of the sources gives the design, the bench and the
# reference netlist. The layout is the ECO on the frozen routed database.
[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# FROZEN LAYOUT
# Release 1.4.1 is a metal-only change of release 1.4: every cell, fill
# included, keeps its master and place, and the clock tree, ports and outline
# stay. The start is the released DEF, since sign-off's timer cannot read the
# layout program's database.
[frozen]
start = "$frozen/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Twice the plan's estimate of 40 nets rerouted
[[goal]]
figure = "nets_rerouted"
max = 80

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"]

# POWER
# Release 1.3 draws at most 34.2 mW on the sustained workload at the typical
# corner, 10% under release 1.2's 37.97 mW.
[[goal]]
figure = "power_mw"
max = 34.2

# MODES
[[mode]]
name = "func"
sdc = ["constraints/edelweiss_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edelweiss_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into eight chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets released through two-stage synchronizers in their own domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.request", "u_apb_registers.core_ack", "u_apb_registers.need_config", "u_apb_registers.cfg_valid", "u_apb_registers.field_open_core", "u_apb_registers.order_error_core", "u_apb_registers.short_field_core", "u_apb_registers.count_request", "u_apb_registers.count_ack"]
reason = "configuration request and acknowledge, status levels and the field-count handshake cross through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.held_width", "u_apb_registers.held_height", "u_apb_registers.held_weights", "u_apb_registers.count_hold"]
reason = "the held configuration and the held field count are stable while the synchronized request that qualifies their load is high"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are word-aligned, so the byte offset within a word is ignored"

# DECKS
[decks]
extra_rules = false

[[allow]]
what = "constant_output"
names = ["prdata[16]", "prdata[17]", "prdata[18]", "prdata[19]", "prdata[20]", "prdata[21]", "prdata[22]", "prdata[23]", "prdata[24]", "prdata[25]", "prdata[26]", "prdata[27]", "prdata[28]", "prdata[29]", "prdata[30]", "prdata[31]"]
reason = "no register has fields above bit 15, so the upper read data bits are zero"

