Tie cells and port buffers
==========================

Sign-off's electrical check failed on the first routed run (the run
``first-route``) at two places: 25 tied macro inputs saw a slow edge, and 62
ports met logic with no buffer between.

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 25 pins over; worst est16_even.u_macro/A_BIST_DIN[0] 0.7516 ns (at most 0.5952)
   fail port_buffers: 62 ports meet logic with no buffer or pad between: fld_done, paddr[10], paddr[11], paddr[2], paddr[3] and 57 more

Each SRAM wrapper ties about a hundred inputs (BIST controls and data, the
bit mask, the delay select), and synthesis drives each constant from one tie
cell with a few buffers behind it. Those nets run along the whole pin edge of
a macro, 417 to 685 um, so the far pins fail the slew limit. Timing repair
does not see them, since constant nets carry no timing.

After global placement and the scan stitch, the placement stage now puts a
buffer on every port and gives each tied pin its own tie cell 2 um from it:

.. code-block:: text

   [INFO RSZ-0027] Inserted 94 sg13g2_buf_1 input buffers.
   [INFO RSZ-0028] Inserted 62 sg13g2_buf_1 output buffers.
   [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 1145, moved 0, removed 273 buffers behind them.

====================================  ============  =================
                                      first-route   tie-and-port-cells
====================================  ============  =================
sign-off electrical items passed      14 of 19      19 of 19
WNS after routing, slow (ns)          +0.395        +0.682
hold after routing, fast (ns)         +0.037        +0.054
cells in the final database           54,668        54,969
cell area (um2)                       790,837       794,475
====================================  ============  =================

Both runs were made on RTL that changed in between (4,792 flops in each),
so the timing difference is not due to the tie cells alone.

Sign-off on this layout
-----------------------

With the kit's LEF named as the platform, as in the run ``first-route``,
these groups passed on the final DEF:

==============  =========  ==========================================
group           items      figures
==============  =========  ==========================================
electrical      19 of 19
placement       3 of 3     core 2.783 mm2, cell area 794,470 um2
macros          15 of 15
grid            7 of 7
antenna         1 of 1
routing         6 of 6     3.37 m of signal wire
slack           36 of 36   setup +0.764 ns, hold +0.091 ns
clocks          16 of 16
==============  =========  ==========================================

The equivalence check proved the placed netlist, with its scan chains, port
buffers and tie cells, equal to the RTL in function mode (scan_en and
test_mode held at 0, registers free, the ten macros compared at their pins).

An ECO round on this database (``make eco``, no edits) added 25 hold buffers
at the SRAM inputs under the 0.1 ns margin, routed 8 nets again and left no
router violation.

This is the first routed run whose cell area can size the frozen outline:
(747,204 + 794,475) um2 / 0.50 gives 3.083 mm2, a core of about 2,221 x
1,388 um at 1.6:1, against the provisional 2,109.6 x 1,319.2 um on which it
reached 55.4%.

Not run: static IR drop and power (they need the workload simulation), LVS,
gate-level simulation and the scan shift simulation. A DRC run of sign-off on
this GDS was stopped unfinished after 80 minutes, with two of the kit's extra
rule decks still running on one core each, so the GDS has no DRC result yet.
