name = "edelweiss_uhd"
include = ["signoff/edelweiss_uhd.limits.toml", "signoff/edelweiss_uhd.power.toml"]
design = "design_uhd.json"
patience = 3

[vars]
layout = "build/edelweiss_uhd"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The flow's technology LEF carries the kit's TopMetal1 via rule, which the grid uses.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"]

# POWER
# The derivative keeps the base level's goal on the sustained workload at the
# typical corner.
[[goal]]
figure = "power_mw"
max = 34.2

# OUTLINE
# Frozen at the derivative's RTL freeze (run uhd-rtl-freeze): core 2,417.76 x
# 1,512.00 um, die 2,458.08 x 1,557.36 um = 3,828,115 um2. The specification's
# limits carry the die area (3,827,950 to 3,828,250 um2) from release 2.1.

# MODES
[[mode]]
name = "func"
sdc = ["constraints/edelweiss_uhd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edelweiss_uhd_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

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
from = ["u_edelweiss.u_apb_registers.request", "u_edelweiss.u_apb_registers.core_ack", "u_edelweiss.u_apb_registers.need_config", "u_edelweiss.u_apb_registers.cfg_valid", "u_edelweiss.u_apb_registers.field_open_core", "u_edelweiss.u_apb_registers.order_error_core", "u_edelweiss.u_apb_registers.short_field_core", "u_edelweiss.u_apb_registers.count_request", "u_edelweiss.u_apb_registers.count_ack"]
reason = "configuration request and acknowledge, status levels and the field-count handshake cross through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_edelweiss.u_apb_registers.held_width", "u_edelweiss.u_apb_registers.held_height", "u_edelweiss.u_apb_registers.held_weights", "u_edelweiss.u_apb_registers.count_hold"]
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

