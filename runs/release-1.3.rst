Release 1.3
===========

Release 1.3 of Edelweiss-MVP is commit 24e695c. We cloned it into a fresh folder whose build folder was empty,
and ran the two release steps there one after the other, with an empty HOME, ``PDK_ROOT`` and ``FLOW_HOME`` at the
installed places and 8 threads (``THREADS=8``, ``-j 8``).

.. code-block:: text

   make signoff THREADS=8                                    30 minutes 57 seconds
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS edelweiss: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/edelweiss.toml --release -j 8          22 minutes 24 seconds
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1336 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS edelweiss: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` rebuilt every stage from synthesis to the GDS and its views, ran the whole sign-off with the
power goal of 34.2 mW, and then the project's own scripts, which all passed:

.. code-block:: text

   CHECK PASS                                    (model's tests and cases)
   scan shift: PASS, 3645 scan flops on 8 chains
   four-state run: PASS, every control output known in every cycle after reset
   1080p run: PASS, 343,294 cycles from fld_start to fld_done
   FLOORPLAN CHECK PASS                          (placed, 48.8%)
   FLOORPLAN CHECK PASS                          (routed band, 49.6%)
   VIEWS CHECK PASS                              (slow -14.8 to +8.1 ps, 316 port checks a corner)
   elaboration: ok CANDIDATES=7 elaborates      (and so on to 11; 6 and 12 refused)
   short runs: PASS at every legal value
   bench at the built value: PASS, 14 runs at CANDIDATES 7
   limit mutants: PASS, 27 of 27 caught
   power check: PASS, 89 items
   PASS: all 5585 points proven, none undecided

The record check compared the run's main figures with ``runs/signoff.csv``, which run ``power-1.3`` wrote, and
found all 16 within 2%. The pictures that ``make signoff`` drew differ from those of run ``power-1.3``, since the
pins moved back to their positions of release 1.2 after that run (power record of 1.3, section After this run), and
the released pictures are this run's.

Fault tests
-----------

After the two steps the fault tests ran on the same build:

.. code-block:: text

   make test-equivalence-routed       PASS: the faulty netlist fails the proof (exit 2, 5585 points undecided), 455 s
   make test-resolver                 PASS, the bench fails on every planted fault (slot_shift, no_partial, idle_repeat)
   make test-bench-built              PASS: the faulty RTL fails 13 runs of the bench
   make test-check-views              4 of 4 planted faults caught
   make test-check-floorplan          6 of 6 planted faults caught
   make test-check-floorplan-routed   5 of 6 planted faults caught; MISSED small_outline (exit 2)
   make test-chain-order              chain order faults: 2 of 2 caught
   make test-power-check              power check faults: PASS (76, 5 and 8 new failures)

The miss is the listed one of the README's status: an outline 3% too small gives 51.1% routed utilization, inside
the routed band of 49.2 to 51.2%. The check still fails that outline on its macro items. The band is not changed.

First attempt on commit 67e316f
-------------------------------

The same two steps first ran on commit 67e316f, in a fresh clone in the same way: ``make signoff`` passed in 32
minutes 25 seconds with every own script, and ``signoff run --release`` gave SIGNOFF PASS in 28 minutes 5 seconds,
with the figures below. Of the fault tests that followed, ``make test-check-floorplan`` and ``make
test-check-floorplan-routed`` stopped with an error: the fault script looked for pins with the status PLACED, and
the pins that the floorplan now places from the pin table are FIXED. Commit 24e695c lets it plant on either, and
changes nothing that the layout or sign-off reads. On the first attempt's DEFs the fixed script caught 6 of 6
planted faults on the placed layout and 5 of 6 on the routed one (see below). Every other fault test passed there.
Release 1.3 is therefore 24e695c, and its release run is the one above.

Interrupted run on commit 24e695c
---------------------------------

The two steps ran on commit 24e695c once before the run above, in the same way: ``make signoff`` passed in 34
minutes 16 seconds with every own script, and ``signoff run --release`` gave SIGNOFF PASS in 18 minutes 7 seconds.
Its machine shut down during the fault tests, which did not finish, and its build folder and logs were lost with
it. The run above repeated both steps and the fault tests on a replacement machine, from a fresh clone and an
empty build folder.

The three runs built the same layout. Between the first attempt and the interrupted run, ``synth.v``,
``place.def``, ``final.def``, ``final.v`` and ``final.spef`` had the same SHA-256 and sign-off's 87 figures were
equal; those build folders are gone. The run above gave the same sign-off figures (power 27.911 mW, setup slack
0.96457 ns, hold slack 0.089315 ns, 28,990 synthesized cells, the record check's 16 of 16), and its pictures are
byte-identical to those of both earlier runs. This run's files have these SHA-256 (first 12 digits):
``synth.v`` e24a7c6fa977, ``final.def`` 25c032cfd912, ``final.v`` 28d5bd34a39c, ``final.spef`` 364c585c65d0.

Figures against release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - power (typical, workload)
     - 37.97 mW
     - 27.91 mW
   * - clock, sequential, combinational, macro
     - 8.42, 11.79, 6.12, 11.63 mW
     - 3.63, 7.46, 6.10, 10.72 mW
   * - setup slack, func, slow
     - +0.310 ns
     - +0.965 ns
   * - hold slack, slow / fast
     - +0.322 / +0.086 ns
     - +0.280 / +0.089 ns
   * - shift setup, slow
     - +7.523 ns
     - +7.567 ns
   * - clock arrival at the registers, slow
     - 2.60 ns
     - 1.52 ns
   * - clock skew, port skew
     - 139 ps, 74 ps
     - 197 ps, 72 ps
   * - static IR drop, worse rail
     - 0.47 mV (0.039%)
     - 0.60 mV (0.050%)
   * - synthesized cells
     - 29,184 (the patched RTL)
     - 28,990
   * - cells placed and routed
     - 36,841
     - 35,239
   * - clock tree buffers, hold buffers, clock gates
     - 965, 1,148, 26 (baseline layout of the 1.2 function)
     - 682, 410, 54
   * - flops behind a clock gate (``clk``)
     - 2,137 of 3,366 (baseline layout of the 1.2 function)
     - 3,083 of 3,379
   * - cell area
     - 550,551 um2
     - 534,891 um2
   * - wire length
     - 2,268,892 um
     - 2,272,859 um
   * - DRC violations, LVS
     - 0, clean
     - 0, clean
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all / control
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
   * - bench_field_cycles, 1080p cycles
     - 38,839, 343,294
     - 38,839, 343,294
   * - timing model minimum_period on clk, slow
     - 8.392 ns
     - 7.669 ns

What changed
------------

- The function of release 1.2 is now in the sources, and the block is laid out from RTL; the ECO of 1.2 is
  retired, and commit accf853 rebuilds release 1.2.
- Power recovery (plan, section Power recovery; power record of 1.3): clock gates on the registers that load once
  a block, a row or a field and on the macro pin registers, the near coarse row alone at seven candidates, the
  median-only resolver lanes' registers gated, and a clock tree without a forced buffer distance.
- The signal pins stay where releases 1.1 and 1.2 had them. The outline, macros, power grid and feed points are
  unchanged. The GDS, LEF obstructions, clock tree, timing model and scan chains are new; the integration notes say
  what changes for the chip.
- ``make signoff`` runs one configuration again, with the power check among the own scripts, and CI runs the
  power check too.

What was not run
----------------

- Gate-level simulation outside sign-off's gatesim.
- The kit's extra DRC rules and density, as for every release of over 10,000 cells.
- Power at the slow and fast corners, with glitches, with stalls or idle time, or at other geometries.

What stays open is listed in the README's status.

CI of the record commit
-----------------------

The README's test command ran through ``.ci/run`` in a fresh clone of commit 43f692b, the commit of this record,
with an empty HOME and a bare environment (``env -i`` with PATH alone). It passed in 6 minutes 53 seconds (413 s),
with the placed layout's floorplan fault test at 6 of 6.
