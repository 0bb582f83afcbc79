ECO 1.4.1: cost limited to 10 bits in metal
===========================================

Release 1.4.1 sends ``cost`` (10:0) on ``out_data`` limited to 1023, as the plan's Data section and the interface
notes give it. The change is a metal-only ECO on the routed database of release 1.4, made with its spare cells.
The frozen design's RTL, constraints, flow scripts and ``tools/`` are those of release 1.4, and make builds them by
the same rules. The RTL, model, case generator, cases and bench changes are the patch ``eco/edelweiss_eco.patch``,
which make applies to a copy under ``build/edelweiss_eco/sources``.

Run ``eco-1.4.1`` is ``signoff run signoff/edelweiss_eco.toml -j 6 --record`` on the ECO built by ``make eco-finish``
from the layout of run ``spares-1.4`` (the layout of commit 5be6fde), after a first run of the same configuration
that failed only ``record``, since ``runs/signoff.csv`` had no figures for it yet.

.. code-block:: text

   SIGNOFF PASS edelweiss-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The edit
--------

``eco/eco.tcl`` reads the frozen ``final.odb``, fill included, with the flow's constraints and wire model. It
finds each ``u_output_stream.out_data[N]`` flop of bits 0 to 10 by its register name and holds it to driving its
port through buffers alone. A spare is free while all its inputs sit on its group's tie nets and its output is
open, and the script takes the nearest free spare of each kind:

- an ``or2_1`` for each of bits 0 to 9, nearest its flop, between the bit's old D net (next[i]) and its D pin,
  with next[10] on its other input through a buffer,
- two ``buf_4``, each nearest the centroid of five of those OR gates, driven by next[10], whose driver is an
  ``a22oi_1`` of the frozen netlist,
- for bit 10, the nearest spare tie net with fewer than eight loads (``spare_output_0_tie_4``).

It cuts and joins pins only, clears the ``dont_touch`` marks of the spares that it uses, destroys the wires of the
nets whose pins changed, and routes them again incrementally. It runs no repair. It fails on any added, removed,
resized or moved cell, routing violation or antenna violation.

.. code-block:: text

   eco: bit 10 takes 0 from spare_output_0_tie_4
   eco: 12 spares used, 29 nets routed again
   [INFO DRT-0199]   Number of violations = 9.      (first pass)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   eco: 0 added, 0 removed, 0 resized, 0 moved, 0 violations, 0 antenna violations

Spares used (``build/edelweiss_eco/reports/eco_spares.txt``), all from the two output groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Spares used
     - Left free in the group
   * - ``output_0`` (cost bits)
     - 6 ``or2_1``, 1 ``buf_4``, room on one tie net
     - 1 ``buf_4``, 3 ``nand2_1``, 3 ``nor2_1``, 2 ``and2_1``, 2 ``inv_1`` and the rest of its mix
   * - ``output_1`` (whole register)
     - 4 ``or2_1``, 1 ``buf_4``
     - 2 ``or2_1``, 1 ``buf_4``, 3 ``nand2_1``, 3 ``nor2_1``, 2 ``and2_1``, 2 ``inv_1`` and the rest

The second fix of this size that the plan keeps room for finds 2 OR gates, 6 NAND, 6 NOR, 4 AND and 4 inverters
free in the two groups, and the grid group ``grid_3_2`` nearby. The used spares are marked in
``doc/images/eco_output_register.png`` (green), among the output register's flops (yellow).

.. image:: ../doc/images/eco_output_register.png
   :width: 640

Nets and layers
---------------

The 29 nets whose pins changed are the ten next[i] nets, next[10], the ten new OR outputs
(``eco_cost_limited_N``), the two buffer outputs (``eco_cost_overflow_N``) and six tie nets of the output groups.
Sign-off counts 31 nets with changed wiring: the router changed two more nearby while it cleared the first pass's
nine violations. The plan estimated about 40 and the goal allows 80.

``make eco-layers`` compares the GDS of release 1.4 and of the ECO:

.. code-block:: text

   library cell instances: 362081 before, 362081 after, the same masters, places and orientations
   via VIA_Via1_XY: 17 removed, 46 added
   via VIA_Via1_YY: 5 removed, 2 added
   via VIA_Via2_YX: 45 removed, 83 added
   via VIA_Via3_XY: 0 removed, 37 added
   via VIA_Via4_YX: 0 removed, 8 added
       Metal1 8/0: 34 differing polygons, 18.16 um2
       Metal2 10/0: 101 differing polygons, 66.36 um2
       Metal3 30/0: 76 differing polygons, 124.17 um2
       Metal4 50/0: 22 differing polygons, 79.92 um2
       Metal5 67/0: 4 differing polygons, 22.53 um2
   changed layers: Metal1, Metal2, Metal3, Metal4, Metal5
   LAYER DIFF PASS: the same cells, changes on Metal1 to Metal5 and Via1 to Via4 alone

So the masks that change are Metal1 to Metal5 and Via1 to Via4. The base layers, TopVia1, TopMetal1 and the power
grid are unchanged. On the GDS of releases 1.3 and 1.4 the same script fails, as it should, since the cells differ.

Frozen comparison
-----------------

The ECO configuration (``signoff/edelweiss_eco.toml``) includes the locked limits and the power file, compares the
final layout with the released DEF of 1.4 and keeps ``base_layers``, ``placement``, ``ports``, ``pins``,
``pin_order``, ``outline`` and ``clock_tree``, with nothing excepted:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 343 s
   cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=31
   PASS  goals        11 of 11 items passed, 0 s

Timing
------

The worst setup path of the ECO runs through the new gates, from the resolver's sum register through next[10]'s
driver, a spare buffer and a spare OR gate:

.. code-block:: text

   Startpoint: u_resolver.sum[84]$_DFF_P_                 func, slow_1p08V_125C
      8.2125 v _29782_/Y (sg13g2_a22oi_1)                  fanout 2
      8.4616 v spare_output_1_buf_4_2/X (sg13g2_buf_4)     fanout 5
      8.6700 v spare_output_1_or2_1_2/X (sg13g2_or2_1)
   Endpoint: u_output_stream.out_data[8]$_DFF_PP0_
                                            0.7483   slack (MET)

Slack before and after (sign-off figures; release 1.4 from run ``spares-1.4``):

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Release 1.4
     - ECO 1.4.1
   * - setup, func, slow / typical / fast
     - +0.897 / +2.138 / +2.343
     - +0.748 / +2.138 / +2.343
   * - hold, func, slow / typical / fast
     - +0.304 / +0.174 / +0.087
     - +0.304 / +0.174 / +0.087
   * - setup, shift, slow
     - +7.583
     - +7.583

The new gates only lengthen the paths into the output register, so hold there rose; the layout program's session
on the ECO database gives +0.35 ns of hold at the fast corner through the new gates (FIFO entry to ``out_data[6]``).
``out_data`` stays driven from its flops, so the output port budget and port skew are unchanged.

Function and checks
-------------------

The patched bench runs the twelve runs of sign-off's list; the limits run now ends with the new ``cost`` case
(16 x 8, 118 of 128 resolved costs above 1023, blocks at 1022, 1023, 1024 and 2047, and a row whose full cost
decides a later block's candidate), and every run checks that bit 10 of ``out_data`` is 0. Sign-off's list allows
at most twelve runs, so the cost case joined the limits run instead of standing alone. The limits mutant script
plants 29 mutants of the cost limit beside the 27 of the vector limits (limit at 1022 or 1024, bit 10 passed,
the stored copy limited, the wrong bits, saturation to 0, each OR missing); all 56 were caught on RTL. The
equivalence compares the ECO netlist with the patched RTL synthesized by the frozen rules.

A run of the edit script without its edits (``make eco-no-edits``) left the final DEF and netlist byte-identical
to release 1.4's (``cmp`` silent on both). The same comparison with the ECO's own files reports the first
difference, as it should.

The own scripts ran on the ECO's layout and the patched copy of the sources in the same build: model checks, scan
shift and chain order (3,645 scan flops in the same order on the same eight chains), floorplan check of the routed
layout, constraint check in both modes, layers, the run without edits, views check, elaboration, register-point
proof against the patched RTL (5,585 of 5,585 points), four-state run, 1080p field (343,294 cycles), short runs of
every ``CANDIDATES``, bench at the built value (14 runs), power check and the limits mutants. All passed. The
floorplan check first failed on the ECO's layout, on its spare isolation item: the spares that the ECO uses are
connected, as they must be. The edit script now lists the cells that it connects
(``build/edelweiss_eco/reports/eco_cells.txt``), and the check takes those alone as in use (12 spares and the
bit-10 flop); every other spare must stay free.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run ``spares-1.4``)
     - ECO 1.4.1 (run ``eco-1.4.1``)
   * - power (typical, workload)
     - 28.338 mW
     - 28.340 mW
   * - cells placed and routed, cell area
     - 35,512, 543,729 um2
     - 35,512, 543,729 um2
   * - wire length
     - 2,274,092 um
     - 2,275,311 um
   * - synthesized cells (reference netlist)
     - 28,990
     - 29,041 (the patched RTL)
   * - bench field cycles
     - 38,839
     - 38,839

What was not run
----------------

- The limits on ``out_data`` are simulated at gate level only in sign-off's gatesim of every bench run.
- The fast-corner hold through the new gates comes from the layout program's session, not from sign-off's
  reports, which list only the worst paths.
