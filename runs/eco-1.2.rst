ECO 1.2: output vector limits
=============================

Release 1.2 limits the vector of every block that leaves on ``out_data`` to -512..511 (``mvx``) and -256..255
(``mvy``), as the plan's Data section and the interface notes give it. The change is an ECO on the routed database
of release 1.1. The frozen design's RTL, constraints, flow scripts and ``tools/`` are those of commit c103f27, and
make builds them by the same rules. The RTL, model, case generator, cases and bench changes are the patch
``eco/edelweiss_eco.patch``, which make applies to a copy under ``build/edelweiss_eco/sources``.

Run ``eco-1.2`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit a2d0a99, in a working build folder
that held a build of release 1.1. It rebuilt the frozen design (same synthesized netlist and routed DEF as the
release run of 1.1, by checksum), ran the ECO, its finish and views, both sign-off configurations and the own
checks of both.

.. code-block:: text

   SIGNOFF PASS edelweiss: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS edelweiss-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The edit
--------

``eco/eco.tcl`` reads the frozen ``final.odb`` with the flow's constraints and wire model, takes the fill out,
and sets every start cell LOCKED. It finds each ``u_output_stream.out_data[N]`` flop by its register name and
holds it to driving its ``out_data`` port through buffers alone. For each component with sign s and next bit t:

- the D pin of the bit below the sign (30 for ``mvx``, 19 for ``mvy``) moves to the sign's net, since the limited
  bit always equals the sign,
- a nor2b gives positive = t AND NOT s, and a nand2b gives not-negative = NOT (s AND NOT t),
- each lower bit gets an a21o, (x AND not-negative) OR positive, between its old D net and its D pin.

Each overflow pair serves four or five bits (29:25, 24:21, 18:15, 14:11) and is of double drive. The gates start
at the mean place of the flops that they serve, and detailed placement puts them in free sites (largest move
11.6 um). Only the nets whose pins changed lose their wires, and global and detailed routing run incrementally.
The antenna check found nothing to repair. The database then goes through the frozen flow's finish (fill, netlist,
SPEF), the GDS merge and the views.

.. code-block:: text

   eco: 25 cells added
   eco: 46 nets routed again
   [INFO DRT-0199]   Number of violations = 36.     (first pass)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   eco: 25 cells added, 0 start cells moved, 0 violations left

The cells added are 4 sg13g2_nor2b_2, 4 sg13g2_nand2b_2 and 17 sg13g2_a21o_1. No cell was removed, resized or
moved, so the frozen table lists no exception. The new gates are marked in ``doc/images/eco_output_register.png``
(green), among the output register's flops (yellow).

.. image:: ../doc/images/eco_output_register.png
   :width: 640

Frozen comparison
-----------------

The ECO configuration (``signoff/edelweiss_eco.toml``) compares the final layout with the released DEF of 1.1:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 329 s
   ports: 0 changes, pins: 0 changes, pin_order: 0 changes, outline: 0 changes, clock_tree: 0 changes,
   placement: 0 changes
   cells_added=25 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=59
   PASS  goals        8 of 8 items passed, 0 s

Of the 59 nets with changed wiring, 46 are the nets that the script cut or made. The router changed 13 more
nearby while it cleared the first pass's 36 violations.

The scan chains keep their 3,632 flops in the same order on the same eight chains:

.. code-block:: text

   scan shift: PASS, 3632 scan flops on 8 chains
   chain order: PASS, 3632 scan flops in the same order on 8 chains (480, 481, 481, 481, 481, 481, 481, 266)

Paths through the new gates
---------------------------

The worst setup path of the ECO runs through the new gates, from the resolver's sum register through the mvy
sign's D driver (an inv_1 of the frozen netlist, which now drives six pins) and an overflow gate:

.. code-block:: text

   Startpoint: u_resolver.sum[86]$_DFF_P_            slow_1p08V_125C, func
      9.4182 ^ _28419_/Y (sg13g2_inv_1)
      9.7476 v eco_mvy_negative_gate_1/Y (sg13g2_nand2b_2)
     10.0452 v eco_mvy_limit_gate_13/X (sg13g2_a21o_1)
   Endpoint: u_output_stream.out_data[13]$_DFF_PP0_
                                            0.3104   slack (MET)

The shortest path through them is from a FIFO entry through an a21o, +0.323 ns of hold at the fast corner and
+0.850 ns at the slow corner. These two hold figures come from a timer session of our own on sign-off's own
database, parasitics, constraints and derates for the ECO, with ``report_checks -through`` the new gates' outputs;
the same session gives the sign-off's setup figure above and its worst hold (+0.086 ns fast) exactly.

Before and after
----------------

Release 1.1 figures are from run ``release-1.1``, the ECO's from run ``eco-1.2`` (sign-off figures unless named).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO 1.2
   * - setup slack, func, slow
     - +0.534 ns (res4_above read)
     - +0.310 ns (through the new gates)
   * - hold slack, fast / slow
     - +0.086 / +0.322 ns
     - +0.086 / +0.322 ns
   * - shift setup, slow
     - +7.523 ns
     - +7.523 ns
   * - power (typical, workload)
     - 37.967 mW
     - 37.968 mW
   * - cells placed and routed
     - 36,816
     - 36,841
   * - cell area
     - 550,226 um2
     - 550,551 um2
   * - wire length
     - 2,267,063 um
     - 2,268,892 um
   * - DRC violations
     - 0
     - 0
   * - static IR drop, worse rail
     - 0.47 mV (0.039%)
     - 0.47 mV (0.039%)
   * - synthesized cells (reference netlist)
     - 29,240
     - 29,184 (the patched RTL)
   * - mutants, all / control
     - 29 of 30, 15 of 20
     - 29 of 30, 16 of 20
   * - register-point proof of the routed netlist
     - 5,488 of 5,488
     - 5,488 of 5,488, against the patched RTL

Checks of the ECO
-----------------

``make signoff`` ran these own checks of the ECO after both sign-off runs, and each passed: the patched model's
tests and case check, scan shift and chain order on the ECO's netlist, the four-state run and the 1080p run
(343,294 cycles) with the patched RTL, bench and model, the floorplan check of the routed ECO layout (utilization
50.2%, held to the routed band of 49.2 to 51.2%), the views check of the ECO's views, the elaboration check and
short runs of the patched copy, the bench at the built value (14 runs), the 27 planted mutants of the limits
(``eco/limit_mutants.py``, each caught by +test=limits) and the register-point proof of the ECO's routed netlist
against the patched RTL. The fault tests of the new scripts were also run: the chain-order comparison caught both
of its swapped scan inputs, and the floorplan check caught all six of its planted faults on the routed ECO DEF.

What failed on the way
----------------------

- The first edit drove all eight ``mvy`` bits from one nor2b and one nand2b of single drive. Its slew at the slow
  corner was 0.78 ns, and out_data[13] missed setup by 0.051 ns in the flow's timing. Splitting each component
  into two groups with gates of double drive gave +0.274 ns there and +0.310 ns at sign-off.
- The first check that each flop drives its port allowed only one buffer, and stopped at out_data[26], whose Q
  reaches the port through a repair buffer and the port buffer. The check now follows any chain of buffers.
- Sign-off's timer cannot read a database of the layout program (a newer schema), so ``frozen.start`` names the
  released DEF instead of its ``.odb``.
- The floorplan check holds a placed layout to 48.0 to 50.0%, and the routed ECO layout read 50.2%. The check
  gained a routed band (``FLOORPLAN_STAGE=routed``), and its cut-chain fault had to keep a routed net's wiring to
  stay readable.
- OpenROAD's ``select`` works only in a session with the GUI, so the close-up is drawn with ``-gui`` offscreen.

The script without edits
------------------------

After the release run, run ``eco-1.2-no-edits`` took a scratch copy of ``eco/eco.tcl`` with its two
``limit_component`` lines and the closing report through the new gates taken out, ran it on the frozen database of
the release clone, and ran the frozen finish on the result. The script's own steps (fill out, every cell locked,
incremental global and detailed routing, antenna check, fill back in) changed nothing: the finished DEF and netlist
have the same SHA-256 as the frozen design's (``4301da57ae66c48b...`` and ``3437bfd9e9db57e7...``).

.. code-block:: text

   eco: 0 cells added
   eco: 0 nets routed again
   eco: 0 cells added, 0 start cells moved, 0 violations left

Not run: gate-level simulation of the limits outside sign-off's gatesim (which runs every bench run on the
patched synthesized and the ECO's routed netlists).
