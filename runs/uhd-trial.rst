UHD derivative, trial netlist (run uhd-trial)
=============================================

Run ``uhd-trial`` is the first synthesis of ``edelweiss_uhd`` at full size, its trial at seven and eight
candidates, and its layout through placement, from the RTL of commit 935cc58 with the derivative's constraints
(10.101 ns) and the flow of commit 0880a10. Commands: ``make trial DESIGN=edelweiss_uhd TRIAL_VALUES="7 8"`` and
``make place DESIGN=edelweiss_uhd THREADS=4``. The run stops at placement. Routing, the clock tree, power and IR
drop were not run on the derivative here.

Trial synthesis
---------------

Each value was synthesized by the flow's script with the derivative's constraints, the whole level and the
resolver alone, counted as for ``edelweiss`` (``scripts/trial_counts.py``).

.. list-table::
   :header-rows: 1

   * - ``CANDIDATES``
     - Cells
     - Registers
     - Resolver alone
     - Against 31,000
   * - 7
     - 29,224
     - 3,699
     - 19,790
     - 1,776 under
   * - 8
     - 33,017
     - 3,730
     - 23,411
     - 2,017 over

Seven comes nearer the estimate and stays the built value, so the derivative's function is that of release 1.4.1
at seven candidates, and the cases, read counts and power measures of ``edelweiss`` apply (design review W1).
``edelweiss`` at 7, 8 and 9 on the same commit synthesizes to 29,051, 32,790 and 34,517 cells. The derivative has
173 cells more at seven, for its wider counters, addresses and geometry compares. A first count of 29,480 cells
in the RTL's commit message came from a synthesis with the base level's 8.4175 ns constraints.

Placement
---------

.. code-block:: text

   stage place setup_wns 1.680 setup_tns 0.000 hold_slow -0.377 hold_fast -0.161 cells 34214 buffers 3179
         scan_flops 3699 clock_gates 54 cell_area 522965 macro_area 1283960 utilization 48.9

The placed layout has 3,699 scan flops in eight chains (489 to 490 ``clk`` flops in chains 0 to 6, the ``pclk``
flops in chain 7), 54 clock gates and 472 spare cells (1.62% of the synthesized cells) in 21 groups (15 grid, 4
unit, 2 output). Placed timing
at the slow corner, with OCV, 250 ps of setup uncertainty and ideal clocks, meets the period with +1.680 ns (TNS
0), well inside the aim of 5% of the period (-0.505 ns), so no RTL change was needed. Hold is repaired after the
clock tree. No slew, capacitance or fanout limit is broken.

.. list-table::
   :header-rows: 1

   * - Worst paths (slow corner)
     - Slack
   * - resolver, ``g_lane[6].first_cycle`` through the fold's select and adder to ``g_lane[6].partial[20]`` and
       ``sum[146]``
     - +1.68 ns
   * - ``pslverr`` output (APB budget of 8 ns)
     - +1.68 ns
   * - ``res4_above`` read to its pin register ``above_pin``
     - +1.72 ns
   * - reads of the 1024-word 1P macros to their pin registers
     - +1.74 to +1.88 ns
   * - reads of the 512-word macros
     - +1.88 to +2.23 ns
   * - ports: ``in_ready``, estimator inputs, ``out_ready``
     - +1.90, +2.59, +2.27 ns

The macro reads have the margin that the plan derived (1.75 ns for wire and setup after a read of up to 8.10 ns
derated). Synthesis's own estimate left only 0.05 ns on the resolver, so the routed slack will tell which figure
holds.

Congestion
----------

The placement stage reports no congestion, so a scratch global route of the placed layout with the flow's layer
adjustments, without the clock tree, was read: 1 overflow on one Metal2 gcell edge, 13.65% of the routing
resources used, and 92% in the tightest area. The one overflow is for the first full pass to clear.

What was changed
----------------

- The power grid stage first failed with 160 macro supply stripes without a via. Most ``VDD!`` stripes of the
  kit's SRAMs cover only the 38.83 um band at the pin edge (47.05 um on the 2P), and the base level's strap offsets
  miss that band on the south row and on the rotated ``est8`` of the derivative. The derivative's Metal5 straps
  start 6 rows up and its TopMetal1 straps at 37.8 um, which cross every band; the stage then reports none
  missing. The offsets suit the provisional outline and are derived again at the derivative's RTL freeze.
- Windows of a quarter of the core height along the 336.46 um deep north row keep only 23 um under its keep-out,
  too little for a spare group. The derivative uses a grid of 5 x 3 windows (486 x 506.5 um) with the base level's
  unit and output groups: 472 spares.

Checks
------

- Floorplan and scan check: pass, utilization 48.9% in the band of 48.0 to 50.0% (the provisional outline is
  sized for 50% routed, and placement reads 1.2 to 1.4 points lower, as on ``edelweiss``), spares 1.62% in the band
  of 1 to 2%. Its fault test caught 16 of 16 planted faults on the derivative and on ``edelweiss``.
- Constraint check at placement: pass in ``func`` and ``shift``.
- ``signoff run signoff/edelweiss_uhd.toml --early build/edelweiss_uhd/place.def``: SIGNOFF PARTIAL, lock, sdc,
  constrained and exceptions passing.
- Equivalence of the synthesized netlist to the RTL: equivalent. Register-point proof of the placed netlist: 5,661
  of 5,661 points proven.
- Placement stopped on a planted rotated macro and on an SDC that names a missing port. The stops on an open supply
  pin and on an unconstrained endpoint were not planted on the derivative.

Picture: ``doc/images/uhd_placed.png``. The cells gather in the middle of the core between the rows' pin edges,
with the resolver toward the east, and empty rows stay along the macro rows.
