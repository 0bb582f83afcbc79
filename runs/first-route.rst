First routed run
================

The first run of the real RTL went from synthesis to the merged GDS in one
pass, on the provisional core of 2,109.6 x 1,319.2 um. Timing was met at
every stage, the router left no violation and the global route had no
overflow (six gcell edges were over the adjusted capacity, all with free
tracks).

======================  ========  ========  ==========  ==========
stage                   WNS (ns)  TNS (ns)  hold slow   hold fast
======================  ========  ========  ==========  ==========
placement (ideal tree)  +0.755    0         -0.283      -0.129
clock tree              +0.302    0         +0.193      +0.038
global route            +0.290    0         +0.184      +0.044
detailed route          +0.395    0         +0.150      +0.037
======================  ========  ========  ==========  ==========

The slow corner has 5% derates and 250 ps of setup uncertainty, and the
placement figures include the scan flops (4,792) and the 26 clock gates. The
worst path at placement runs from ``res8_odd`` through its read data into
``u_row_fetch.long_pin[75]`` (6.74 ns of macro clock-to-output), followed by
the distance stage of the resolver at +0.77 ns. The clock tree is 2.74 to
2.88 ns deep with 143 ps of skew, and the macros are clocked 20 to 100 ps
before the registers' mean, well inside the planned 0.4 ns.

The final database holds 54,668 cells (5,951 buffers) in 790,837 um2 with
747,204 um2 of macros, 55.3% of the core.

Sign-off on the routed layout
-----------------------------

``--only slack,electrical,clocks`` on the final DEF passed slack (setup
+0.722 ns, hold +0.030 ns) and clocks, and failed electrical:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 25 pins over; worst est16_even.u_macro/A_BIST_DIN[0] 0.7516 ns (at most 0.5952)
   fail port_buffers: 62 ports meet logic with no buffer or pad between: fld_done, paddr[10], paddr[11], paddr[2], paddr[3] and 57 more

Synthesis gives each macro's tied inputs one shared tie cell, and its net
runs along the whole pin edge of the macro, so the far pins see a slow edge.
The ports were left without buffers. The placement stage now buffers every
port and gives each tied pin its own tie cell (the run ``tie-and-port-cells``).

The early check of the placed DEF failed before it judged anything, since
sign-off reads the layout against its own copy of the technology LEF, which
lacks the kit's TopVia1 via rule that the power grid uses:

.. code-block:: text

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

With the kit's technology and cell LEF named in the sign-off configuration's
platform table, the same early check passed (lock, sdc, constrained and
exceptions). That table is not yet in the configuration.

Not run here: the full sign-off (DRC, LVS, static IR drop, power, gate-level
simulation), the equivalence check and the scan shift simulation.
