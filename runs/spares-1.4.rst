Spare cells of release 1.4 (run spares-1.4)
===========================================

Run ``spares-1.4`` is the layout of release 1.3 with the spare cells of the plan (section Spare cells and ECOs),
built from the working tree that became commit f8517db and signed off with ``signoff run signoff/edelweiss.toml -j 8
--record``: SIGNOFF PASS, 29 checks passed. Its figures renewed ``runs/signoff.csv``. The own scripts run on the
same build were the floorplan check on the placed and routed layout, the constraint check in both modes on both
layouts with its fault test, and the spare distances below.

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 385 s
   PASS  slack        36 of 36 items passed, 280 s
   PASS  power        4 of 4 items passed, 389 s
   PASS  lvs          12 of 12 items passed, 1269 s
   PASS  drc          3 of 3 items passed, 1429 s
   SIGNOFF PASS edelweiss: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Spares
------

The placement stage makes 562 spare cells in 26 groups after global placement, the scan chains and the tie
repair (``build/edelweiss/reports/spares.txt``):

.. list-table::
   :header-rows: 1

   * - Groups
     - Placed at (um)
     - Logic cells
     - Tie cells
   * - 20 grid groups, one a window of 406.85 x 317.52 um
     - window centres at x 220 to 1,848 and y 183 to 1,135 (grid_0_2, 0_3 and 4_3 moved clear of est8,
       est4_0 and res4_above; grid_2_0 and 2_3 stand in the channels between the south and north row pairs)
     - 13 each
     - 4 tie-low, 1 tie-high each
   * - apb, sequencer, select, address (unit groups)
     - 880, 213; 650, 433; 1,480, 503; 850, 543
     - 26 each
     - 7 tie-low, 1 tie-high each
   * - output_0 (cost bits), output_1 (whole register)
     - 1,550, 923; 1,620, 943
     - 25 each (6 ``or2_1``)
     - 7 tie-low, 1 tie-high each

By kind: 40 ``or2_1``, 34 ``nand2_1``, 34 ``nor2_1``, 32 ``and2_1``, 32 ``inv_1``, 32 ``buf_4``, 30 each of
``buf_1``, ``xor2_1``, ``xnor2_1``, ``a21oi_1``, ``o21ai_1``, ``mux2_1`` and ``dfrbp_1``, 122 ``tielo`` and 26
``tiehi``. The 854 spare inputs, clock pins included, sit on 122 tie nets of at most eight loads. The floorplan
check passes with its spare items on both layouts (109 items).

Cost
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run ``release-1.3``)
     - Release 1.4 layout (run ``spares-1.4``)
   * - spare cells, spare cell area
     - none
     - 562 (1.9% of 28,990 synthesized cells), 6,615 um2
   * - cells placed and routed, cell area
     - 35,239, 534,891 um2
     - 35,512, 543,729 um2
   * - utilization, routed
     - 49.6%
     - 50.0%
   * - leakage of the spares (typical Liberty)
     - none
     - 0.08 uW
   * - power, typical, workload
     - 27.91 mW
     - 28.34 mW
   * - clock, sequential, combinational, macro
     - 3.63, 7.46, 6.10, 10.72 mW
     - 3.98, 7.49, 6.15, 10.72 mW
   * - clock tree buffers, hold buffers
     - 682, 410
     - 719, 579
   * - setup slack, func, slow
     - +0.965 ns
     - +0.897 ns
   * - hold slack, slow / fast
     - +0.280 / +0.089 ns
     - +0.304 / +0.087 ns
   * - shift setup, slow
     - +7.567 ns
     - +7.583 ns
   * - clock skew, port skew
     - 197 ps, 72 ps
     - 223 ps, 133 ps
   * - static IR drop, worse rail
     - 0.60 mV
     - 0.33 mV

The spares themselves cost no power but their leakage. The placement around them moved, and the tree and repair
came out differently: 37 clock tree buffers and 169 hold buffers more, 0.35 mW more in the clock network, and
0.07 ns less setup slack, on a different worst path (a window entry into a distance unit). Every figure stays inside
its limit and goal. The tree's skew, 223 ps, is above the 200 ps that the flow asks of the tree builder; sign-off's
clock check passed, port skew included.

Distance to the likely fixes
----------------------------

``make spare-distances`` reads the routed DEF and gives, for the cells of each likely fix, the Manhattan distance
to the nearest spare of each kind (median / largest, um):

.. code-block:: text

   region                  cells  two-input gate, xor or xnor, aoi or oai, 2:1 mux, inverter, buffer, flop, tie-high
   output register            32  47/85, 58/81, 79/114, 73/120, 57/84, 45/69, 75/108, 56/76
   APB decode and status     327  85/202, 90/212, 97/211, 103/217, 99/216, 92/211, 95/212, 99/211
   level sequencer           269  99/219, 105/195, 105/213, 112/231, 115/207, 112/205, 111/212, 119/212
   resolver select           203  135/336, 152/333, 143/350, 153/346, 157/347, 156/348, 150/339, 164/345
   row fetch address          45  39/175, 52/164, 42/183, 49/201, 58/178, 54/154, 45/179, 61/169
   clock-gate enables         54  78/284, 82/281, 90/293, 98/282, 92/306, 97/303, 94/311, 99/299

The resolver's sum registers spread over the middle of the core, so their centroid, where the select group stands,
leaves a median of about 140 um to the spares. A wire of 350 um at the slow corner costs a few tenths of a
nanosecond, which the clock-gate enables (3.3 to 9.7 ns of slack) can carry and the resolver's paths would have to
be timed for.

What failed on the way
----------------------

- The first placement run stopped in its own setup check: the timer listed the 30 tied spare flop clocks as
  unclocked. The stage now takes those, and only those, as expected (review K2).
- The spare names carried the whole count dictionary, since ``dict incr`` returns the dictionary; fixed before any
  layout was kept.
- The first layout had the spare flops' clock pins open: the script took only pins of signal use as inputs, and
  a clock pin has clock use. The floorplan check's count (560 against 562) showed it. Clock pins are tied since.
- Sign-off's early run on the first placed layout failed its constraint check on the 30 spare flops (clock items
  of both modes and the register item). That layout had the spare flops' clock pins open (above), and the failure
  was right. It was taken at the time for a fault of the command on tied clocks, and three 'tool:' rows went into
  the pending list (commit f8517db). Every sign-off run on the layout with tied clock pins, this one, CI's early
  run of commit 164a832 and the release runs, passed those items, and the full runs noted that nothing failed
  under the rows. The rows are removed in the record commit of release 1.4.1. ``make check-constraints`` stays as
  the own check of the tied clocks in the layout program's timing, whose setup check lists them as unclocked.
- The whole sign-off of the first layout with spares failed only ``record``: the cell area was 2.0% over the
  figure of run ``power-1.3``. This run's ``--record`` renewed the figures.
- The spare picture stayed empty until the image was given the die as its area.
