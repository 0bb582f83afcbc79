Release 1.2
===========

Release 1.2 of Edelweiss-MVP is commit accf853. We cloned it into a fresh folder whose build folder was empty,
and ran the two release steps there one after the other, with an empty HOME, ``PDK_ROOT`` and ``FLOW_HOME`` at the
installed places and 8 threads (``THREADS=8``, ``-j 8``).

.. code-block:: text

   make signoff THREADS=8                                    59 minutes 50 seconds
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS edelweiss: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 334 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS edelweiss-eco: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/edelweiss_eco.toml --release -j 8      21 minutes 18 seconds
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 344 s
   PASS  drc          3 of 3 items passed, 1269 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS edelweiss-eco: 31 passed; not applicable: rebuilt, levels, faults

``make signoff`` rebuilt every stage of the frozen design from synthesis to the GDS and its views, then the patched
copy of the sources, its synthesis, the ECO on the frozen database with its finish and views, ran the whole
sign-off on both configurations and then the project's own scripts on both, which all passed:

.. code-block:: text

   frozen design (release 1.1)
   scan shift: PASS, 3632 scan flops on 8 chains
   four-state run: PASS, every control output known in every cycle after reset
   1080p run: PASS, 343,294 cycles from fld_start to fld_done
   FLOORPLAN CHECK PASS
   VIEWS CHECK PASS
   elaboration: ok CANDIDATES=7 elaborates      (and so on to 11; 6 and 12 refused)
   short runs: PASS at every legal value
   bench at the built value: PASS, 13 runs at CANDIDATES 7
   PASS: all 5488 points proven, none undecided

   ECO (release 1.2)
   CHECK PASS                                    (patched model's tests and cases)
   scan shift: PASS, 3632 scan flops on 8 chains
   chain order: PASS, 3632 scan flops in the same order on 8 chains (480, 481, 481, 481, 481, 481, 481, 266)
   four-state run: PASS, every control output known in every cycle after reset
   1080p run: PASS, 343,294 cycles from fld_start to fld_done
   FLOORPLAN CHECK PASS                          (routed band, 50.2%)
   VIEWS CHECK PASS
   elaboration: ok CANDIDATES=7 elaborates      (and so on to 11; 6 and 12 refused)
   short runs: PASS at every legal value
   bench at the built value: PASS, 14 runs at CANDIDATES 7
   limit mutants: PASS, 27 of 27 caught
   PASS: all 5488 points proven, none undecided

The frozen design is release 1.1
--------------------------------

The frozen design that make built in this clone is the layout of release 1.1. Its synthesized netlist
(``build/edelweiss/synth.v``) and its routed DEF (``build/edelweiss/final.def``) have the same SHA-256 as in the
build folder of the release run of 1.1 (commit c103f27, run ``release-1.1``)::

   e7f7840d97fb526f...  synth.v       (both)
   4301da57ae66c48b...  final.def     (both)

So do its placed DEF, routed database, routed netlist, SPEF and every view (LEF, Liberty of each corner, slow SDC,
netlist). The two GDS files differ in their bytes, and KLayout's layout comparison found their geometry and cells
the same. The pictures that ``make signoff`` draws came out byte-identical to the committed ones (the clone's
``git status`` was clean after the run).

The ECO's routed DEF and its reference netlist are byte-identical to those of run ``eco-1.2``.

Fault tests
-----------

After the two steps the fault tests ran on the same build, and each caught its planted faults:

.. code-block:: text

   make test-equivalence-routed     PASS: the faulty netlist fails the proof                    (6 min 39 s)
   make test-resolver               resolver: PASS, the bench fails on every planted fault
   make test-bench-built            PASS: the faulty RTL fails 13 runs of the bench
   make test-check-views            4 of 4 planted faults caught
   make test-check-floorplan        6 of 6 planted faults caught                                (placed DEF)
   make test-chain-order            chain order faults: 2 of 2 caught
   make eco-test-check-floorplan    6 of 6 planted faults caught                                (routed ECO DEF)

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup slack, func, slow
     - +0.534 ns
     - +0.310 ns
   * - hold slack, fast / slow
     - +0.086 / +0.322 ns
     - +0.086 / +0.322 ns
   * - shift setup, slow
     - +7.523 ns
     - +7.523 ns
   * - port skew
     - 74 ps
     - 74 ps
   * - power (typical, workload)
     - 37.97 mW
     - 37.97 mW
   * - static IR drop, worse rail
     - 0.47 mV (0.039%)
     - 0.47 mV (0.039%)
   * - cells placed and routed
     - 36,816
     - 36,841
   * - cell area
     - 550,226 um2
     - 550,551 um2
   * - wire length
     - 2,267,063 um
     - 2,268,892 um
   * - DRC violations, LVS
     - 0, clean
     - 0, clean
   * - synthesized cells (reference netlist)
     - 29,240
     - 29,184
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all / control
     - 29 of 30, 15 of 20
     - 29 of 30, 16 of 20
   * - bench_field_cycles
     - 38,839
     - 38,839

What changed
------------

- ``out_data`` vectors are limited to -512..511 (``mvx``) and -256..255 (``mvy``) by 25 gates before the output
  register's D pins (ECO record of 1.2). Nothing else at the ports changes.
- The hand-off views come from the ECO's database (``build/edelweiss_eco/views``). The integration notes say what
  changes for the chip.
- ``make signoff`` builds and signs off both the frozen design and the ECO. CI applies the patch to a copy and runs
  the patched model check and the ECO configuration's lock, design and bench checks.

What was not run
----------------

- Gate-level simulation outside sign-off's gatesim, and the ECO script without edits. The latter was run after
  this release, as run ``eco-1.2-no-edits`` (``runs/eco-1.2.rst``): without its two edit calls the script left the
  final DEF and netlist byte-identical to the frozen design's.
- The kit's extra DRC rules and density, as for every release of over 10,000 cells.

What stays open is listed in the README's status.

CI
--

CI (``.ci/run``, which calls ``make ci``) ran from clean clones with an empty environment but ``PATH`` and an empty
HOME. It now also applies the ECO's patch to a copy, runs the patched model's checks and the ECO configuration's
lock, design and bench checks. It passed on the release commit accf853 in 7 minutes 41 seconds, and on commit
27f6f12, which adds this record, in 6 minutes 23 seconds.

