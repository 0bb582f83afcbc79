Release 1.4.1
=============

Release 1.4.1 of Edelweiss-MVP is commit 0be67db: release 1.4 with ``cost`` on ``out_data`` limited to 1023 by a
metal-only ECO on its routed database (ECO record of 1.4.1). We cloned it into a fresh folder whose build folder
was empty, and ran the two release steps there one after the other, with an empty HOME, ``PDK_ROOT`` and
``FLOW_HOME`` at the installed places and 8 threads (``THREADS=8``, ``-j 8``).

.. code-block:: text

   make signoff THREADS=8                                    91 minutes 31 seconds
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS edelweiss: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 348 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS edelweiss-eco: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/edelweiss_eco.toml --release -j 8      25 minutes 40 seconds
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 381 s
   PASS  drc          3 of 3 items passed, 1532 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS edelweiss-eco: 31 passed; not applicable: rebuilt, levels, faults

``make signoff`` rebuilt release 1.4 from synthesis to the GDS and its views, then the ECO from the patched copy
of the sources, its edit, finish and views, ran the whole sign-off of both configurations, and then the project's
own scripts of both, which all passed:

.. code-block:: text

   frozen design (release 1.4)                   ECO (release 1.4.1, patched copy)
   CHECK PASS                                    CHECK PASS                     (model's tests and cases)
   scan shift: PASS, 3645 scan flops on 8 chains scan shift: PASS, 3645 scan flops on 8 chains
                                                 chain order: PASS, 3645 scan flops in the same order on 8 chains
   four-state run: PASS                          four-state run: PASS
   1080p run: PASS, 343,294 cycles               1080p run: PASS, 343,294 cycles
   FLOORPLAN CHECK PASS (placed and routed)      FLOORPLAN CHECK PASS (routed, 12 spares and 1 flop in use)
   check constraints: PASS, func and shift       check constraints: PASS, func and shift
   VIEWS CHECK PASS                              VIEWS CHECK PASS
   elaboration: 7 to 11 elaborate, 6, 12 refused elaboration: 7 to 11 elaborate, 6, 12 refused
   short runs: PASS at every legal value         short runs: PASS at every legal value
   bench at the built value: PASS, 14 runs       bench at the built value: PASS, 14 runs
   limit mutants: PASS, 27 of 27 caught          limit mutants: PASS, 56 of 56 caught
   power check: PASS, 89 items                   power check: PASS, 89 items
                                                 LAYER DIFF PASS: the same cells, changes on Metal1 to Metal5
                                                 and Via1 to Via4 alone
                                                 eco without edits: final DEF and netlist byte-identical
                                                 to release 1.4's
   PASS: all 5585 points proven                  PASS: all 5585 points proven (against the patched RTL)

The build's ``synth.v``, ``final.def``, ``final.v`` and ``final.spef`` of both the frozen design and the ECO have
the same SHA-256 as those of runs ``spares-1.4``, ``release-1.4`` and ``eco-1.4.1`` (first 12 digits: frozen
``final.def`` 263382379af6; ECO ``synth.v`` 3172acae8bc6, ``final.def`` 07c7c05d1fd7, ``final.v`` 212c1192b5e3,
``final.spef`` aad51ce3cb6e), so the figures are those runs'. The record check of each configuration found its
figures within 2% of ``runs/signoff.csv``. Commit 0be67db still carries three pending rows with 'tool:' reasons
for sign-off's constraint check, which nothing failed under; sign-off noted so, and the record commit removes them
(spare record of 1.4, What failed on the way).

Fault tests
-----------

After the two steps the fault tests ran on the same build:

.. code-block:: text

   make test-equivalence-routed       PASS: the faulty netlist fails the proof, 41 s
   make test-resolver                 PASS, the bench fails on every planted fault, 12 s
   make test-bench-built              PASS: the faulty RTL fails 13 runs of the bench
   make test-check-views              4 of 4 planted faults caught
   make test-check-floorplan          15 of 15 planted faults caught
   make test-check-floorplan-routed   15 of 15 planted faults caught
   make test-chain-order              chain order faults: 2 of 2 caught
   make test-power-check              power check faults: PASS
   make test-check-constraints        3 of 3 planted faults caught

These targets plant their faults in the frozen design's build (release 1.4). The ECO's own checks were seen to
fail on bad input in run ``eco-1.4.1``'s build: the layer comparison on the GDS of releases 1.3 and 1.4, the run
without edits against the ECO's own DEF, and the floorplan check on the ECO's layout before it read the list of
cells in use. The limits mutant script is itself a fault test of the patched bench (56 of 56 caught above).

Figures against release 1.4
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.4.1
   * - cells added, removed, moved, resized; nets rerouted
     - none
     - 0, 0, 0, 0; 31
   * - masks changed
     - all (new layout)
     - Metal1 to Metal5, Via1 to Via4
   * - setup slack, func, slow
     - +0.897 ns
     - +0.748 ns
   * - hold slack, slow / fast
     - +0.304 / +0.087 ns
     - +0.304 / +0.087 ns
   * - shift setup, slow
     - +7.583 ns
     - +7.583 ns
   * - power (typical, workload)
     - 28.338 mW
     - 28.340 mW
   * - clock skew, port skew
     - 223 ps, 133 ps
     - 223 ps, 133 ps
   * - static IR drop, worse rail
     - 0.33 mV
     - 0.33 mV
   * - synthesized cells of the reference
     - 28,990
     - 29,041 (the patched RTL)
   * - cells placed and routed, cell area
     - 35,512, 543,729 um2
     - 35,512, 543,729 um2
   * - wire length
     - 2,274,092 um
     - 2,275,311 um
   * - DRC violations, LVS
     - 0, clean
     - 0, clean
   * - coverage; mutants, all / control
     - 100%, 100%; 29 of 30, 16 of 20
     - 100%, 100%; 29 of 30, 16 of 20 (patched RTL)
   * - bench_field_cycles, 1080p cycles
     - 38,839, 343,294
     - 38,839, 343,294

What changed
------------

- ``cost`` on ``out_data`` is limited to 1023, so bit 10 is always 0; the candidates, the L8 and L16 results, the
  vector limits, ``out_row_start``, the stream timing, the rate and the reset behavior stay as in 1.4.
- The change is ten spare OR gates, two spare buffers and a spare tie net connected in Metal1 to Metal5 and Via1
  to Via4. The base layers, TopMetal1, the power grid, the pins, the clock tree and the scan chains are those of
  release 1.4.
- ``make signoff`` runs both configurations and the own scripts of both; CI adds the patched model checks and the
  ECO configuration's lock, design and bench checks.

What was not run
----------------

- Gate-level simulation outside sign-off's gatesim.
- The kit's extra DRC rules and density, as for every release of over 10,000 cells.
- Power at the slow and fast corners, with glitches, with stalls or idle time, or at other geometries.

What stays open is listed in the README's status.

CI of the record commit
-----------------------

The README's test command ran through ``.ci/run`` in a fresh clone of commit d00bb53, the commit of this record,
with an empty HOME and a bare environment (``env -i`` with PATH alone). It passed in 8 minutes 4 seconds (484 s),
with the placed layout's floorplan fault test at 15 of 15, the early sign-off of the placed layout, the
constraint check of the placed layout, the ECO's patched model checks and its configuration's lock, design and
bench checks.
