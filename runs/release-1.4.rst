Release 1.4
===========

Release 1.4 of Edelweiss-MVP is commit 5be6fde: the layout of release 1.3 with 562 spare cells in its base
layers (plan, section Spare cells and ECOs; run ``spares-1.4``). We cloned it into a fresh folder whose build
folder was empty, and ran the two release steps there one after the other, with an empty HOME, ``PDK_ROOT`` and
``FLOW_HOME`` at the installed places and 8 threads (``THREADS=8``, ``-j 8``).

.. code-block:: text

   make signoff THREADS=8                                    38 minutes 38 seconds
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS edelweiss: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/edelweiss.toml --release -j 8          30 minutes 4 seconds
   PASS  lock         3 of 3 items passed, 0 s
   PASS  constrained  19 of 19 items passed, 582 s
   PASS  drc          3 of 3 items passed, 1791 s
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
   FLOORPLAN CHECK PASS                          (placed, 49.0%, with the spare items)
   FLOORPLAN CHECK PASS                          (routed band, 50.0%)
   check constraints: PASS, final layout, mode func, 30 register clock pins without a clock, all of them tied spare flops
   check constraints: PASS, final layout, mode shift, 30 register clock pins without a clock, all of them tied spare flops
   VIEWS CHECK PASS
   elaboration: ok CANDIDATES=7 elaborates      (and so on to 11; 6 and 12 refused)
   short runs: PASS at every legal value
   bench at the built value: PASS, 14 runs at CANDIDATES 7
   limit mutants: PASS, 27 of 27 caught
   power check: PASS, 89 items
   PASS: all 5585 points proven, none undecided

The three pending rows of sign-off's constraint check in this commit match nothing in these full runs, and
sign-off notes so for each; the verdict is SIGNOFF PASS in both steps. The rows came from a wrong diagnosis of an
early run on a first layout with open spare clock pins (spare record of 1.4, What failed on the way), and are
removed in the record commit of release 1.4.1. The build's
``synth.v``, ``place.def``, ``final.def``, ``final.v`` and ``final.spef`` have the same SHA-256 as those of run
``spares-1.4`` (first 12 digits: ``synth.v`` e24a7c6fa977, ``final.def`` 263382379af6, ``final.v`` 213391fbfcc2,
``final.spef`` 2cad1cde8928), so the figures are that run's, and the pictures came out byte-identical to the
committed ones.

Fault tests
-----------

After the two steps the fault tests ran on the same build:

.. code-block:: text

   make test-equivalence-routed       PASS: the faulty netlist fails the proof (exit 2, 5585 points undecided), 44 s
   make test-resolver                 PASS, the bench fails on every planted fault, 11 s
   make test-bench-built              PASS: the faulty RTL fails 13 runs of the bench
   make test-check-views              4 of 4 planted faults caught
   make test-check-floorplan          15 of 15 planted faults caught
   make test-check-floorplan-routed   15 of 15 planted faults caught
   make test-chain-order              chain order faults: 2 of 2 caught
   make test-power-check              power check faults: PASS
   make test-check-constraints        3 of 3 planted faults caught (open_clock, spare_clock_floating, spare_reset_free)

The floorplan check's fault test now plants the nine spare faults of its spare items beside its six earlier
faults, and its outline item catches the outline 3% too small on the routed layout, which release 1.3 listed as a
miss. The equivalence fault test ended in 44 s, against 455 s in release 1.3, with the same verdict.

Figures against release 1.3
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - spare cells
     - none
     - 562 (414 logic, 148 tie), 6,615 um2
   * - power (typical, workload)
     - 27.91 mW
     - 28.34 mW
   * - clock, sequential, combinational, macro
     - 3.63, 7.46, 6.10, 10.72 mW
     - 3.98, 7.49, 6.15, 10.72 mW
   * - setup slack, func, slow
     - +0.965 ns
     - +0.897 ns
   * - hold slack, slow / fast
     - +0.280 / +0.089 ns
     - +0.304 / +0.087 ns
   * - shift setup, slow
     - +7.567 ns
     - +7.583 ns
   * - clock arrival at the registers, slow
     - 1.52 ns
     - 1.62 ns
   * - clock skew, port skew
     - 197 ps, 72 ps
     - 223 ps, 133 ps
   * - static IR drop, worse rail
     - 0.60 mV (0.050%)
     - 0.33 mV (0.028%)
   * - synthesized cells
     - 28,990
     - 28,990
   * - cells placed and routed, cell area
     - 35,239, 534,891 um2
     - 35,512, 543,729 um2
   * - utilization, routed
     - 49.6%
     - 50.0%
   * - wire length
     - 2,272,859 um
     - 2,274,092 um
   * - DRC violations, LVS
     - 0, clean
     - 0, clean
   * - coverage, lines and branches; mutants, all / control
     - 100%, 100%; 29 of 30, 16 of 20
     - 100%, 100%; 29 of 30, 16 of 20
   * - bench_field_cycles, 1080p cycles
     - 38,839, 343,294
     - 38,839, 343,294
   * - timing model minimum_period on clk, slow
     - 7.669 ns
     - 7.874 ns

What changed
------------

- 562 spare cells in 26 groups, placed by the placement stage after global placement, the chains and the tie
  repair, inputs tied low, outputs open (spare record of 1.4). The function, ports, pins, outline, macros, grid,
  scan chains and their order are those of release 1.3.
- The floorplan check holds the spares to the plan and the outline to the frozen core and die; the constraint
  check holds the spare flops' clock pins to their tie nets.
- The pictures: ``doc/images/spares.png`` marks the spare groups on the routed layout.

What was not run
----------------

- Gate-level simulation outside sign-off's gatesim.
- The kit's extra DRC rules and density, as for every release of over 10,000 cells.
- Power at the slow and fast corners, with glitches, with stalls or idle time, or at other geometries.
- A trial fix on the spares other than the ECO of release 1.4.1.

What stays open is listed in the README's status.

CI of the record commit
-----------------------

The README's test command ran through ``.ci/run`` in a fresh clone of commit 164a832, the commit of this record,
with an empty HOME and a bare environment (``env -i`` with PATH alone, and ``THREADS=6``, since the release run of
1.4.1 used eight of the machine's cores at the same time). It passed in 11 minutes 1 second (661 s), with the
placed layout's floorplan fault test at 15 of 15, the early sign-off's constraint check passing on the placed
layout with spares, and the constraint check of the placed layout.
