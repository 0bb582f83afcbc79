Run baseline-1.3: the 1.2 function laid out from RTL
====================================================

Commit 2d191d6 folded the output limits of release 1.2 into the sources, and ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` rebuilt the block from that RTL with the flow of release 1.1, from an empty build folder.
It is the starting point of the power recovery for release 1.3 and the before of every measure in run
``power-1.3``. Release 1.2 itself was the layout of 1.1 with an ECO of 25 gates, so the two layouts differ in
placement and repair, not in function.

Sign-off gave SIGNOFF PASS (29 passed; not applicable: frozen, rebuilt, levels, faults, record), and every own
script passed: model checks, scan shift, four-state run, 1080p field, floorplan check of the placed and the routed
layout, views check, elaboration check, short runs, bench at the built value, the limits' 27 mutants and the
register-point proof (5,488 of 5,488). The whole run took 35 minutes. ``runs/signoff.csv`` holds its figures, and
the committed pictures come from it.

::

   SIGNOFF PASS edelweiss: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS: all 5488 points proven, none undecided

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run ``release-1.2``)
     - Baseline 1.3 (run ``baseline-1.3``)
   * - Power, typical corner, workload
     - 37.97 mW
     - 38.05 mW
   * - Clock, sequential, combinational, macro
     - 8.42, 11.79, 6.12, 11.63 mW
     - 8.36, 11.80, 6.25, 11.63 mW
   * - Setup slack, func slow
     - +0.310 ns
     - +0.805 ns
   * - Hold slack, slow and fast
     - +0.322 and +0.086 ns
     - +0.324 and +0.103 ns
   * - Shift setup slack
     - +7.523 ns
     - +7.385 ns
   * - Cells after synthesis
     - 29,240 (29,184 for the patched RTL)
     - 29,184
   * - Cells placed and routed
     - 36,841
     - 36,830
   * - Cell area
     - 550,551 um2
     - 551,743 um2
   * - Wire length
     - 2,268,892 um
     - 2,293,758 um
   * - Clock skew, port skew
     - 139 ps, 74 ps
     - 153 ps, 80 ps
   * - Static IR drop
     - 0.47 mV
     - 0.37 mV
   * - field_cycles, coverage, mutants
     - 38,839, 100/100, 29/30 and 16/20
     - 38,839, 100/100, 29/30 and 16/20

The worst setup path of release 1.2 ran through the ECO's limiting gates. Laid out from RTL, the limits are
synthesized with the output register's logic, and setup slack is back where release 1.1 left it. Power is within
0.1 mW of release 1.2.

Run ``power-baseline-1.3`` breaks this layout's power down by class, unit, macro and register.
