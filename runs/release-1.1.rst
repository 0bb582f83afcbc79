Release 1.1
===========

Release 1.1 of Edelweiss-MVP is commit c103f27. We cloned it into a fresh folder whose build folder was empty,
and ran the two release steps there one after the other, with an empty HOME, ``PDK_ROOT`` and ``FLOW_HOME`` at the
installed places and 8 threads (``THREADS=8``, ``-j 8``).

.. code-block:: text

   make signoff THREADS=8                                    22 minutes 28 seconds
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS edelweiss: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/edelweiss.toml --release -j 8          16 minutes 28 seconds
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 982 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS edelweiss: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` rebuilt every stage from synthesis to the GDS and the hand-off views, the ECO round included, ran
the whole sign-off and then the project's own scripts, which all passed:

.. code-block:: text

   scan shift: PASS, 3632 scan flops on 8 chains
   four-state run: PASS, every control output known in every cycle after reset
   1080p run: PASS, 343,294 cycles from fld_start to fld_done
   FLOORPLAN CHECK PASS
   VIEWS CHECK PASS
   elaboration: ok CANDIDATES=6 refused
   elaboration: ok CANDIDATES=7 elaborates      (and so on to 11)
   elaboration: ok CANDIDATES=12 refused
   short runs: PASS at every legal value
   bench at the built value: PASS, 13 runs at CANDIDATES 7
   PASS: all 5488 points proven, none undecided

The ``--release`` run judged the same build folder again with the release bars, which leave no check open, and
gave the same figures. It runs DRC without the kit's extra rules, as it does for a release of over 10,000 cells.
The routed and placed pictures that ``make signoff`` draws came out byte-identical to the committed ones (the
clone's ``git status`` was clean after the run). The routed DEF, the netlist, the SPEF and the views we compared
(LEF, fast Liberty, slow SDC) have the same checksums as in the working build folder of commit 182e794 that
``closure-1.1`` judged; the two GDS files differ only in the dates of their library and structure headers
(compared record by record with those records left out).

Before the release commit
-------------------------

Commit 71788e7 took the specification's limits with the refrozen die and dropped the project's own die goal and the
pending row. A whole sign-off of the working build folder (run ``release-1.1-preflight``, the layout of commit
182e794, whose RTL, constraints and flow are those of the release) then passed every check but one:

.. code-block:: text

   FAIL  record       15 of 16 items passed, 0 s
           fail measured: 1 recorded figures were not measured: die_area_refrozen_um2
   SIGNOFF FAIL edelweiss (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels,
   faults

The cause: ``runs/signoff.csv`` from ``closure-1.1`` still held the figure of the dropped goal. A run with
``--record`` on the same build (SIGNOFF PASS, 29 passed) wrote the file again. The only change was that row; every
other figure kept its value. That is commit c103f27, the release commit.

Report lines
------------

From the report of ``make signoff``:

.. code-block:: text

   setup/func/slow_1p08V_125C          | 0.53392 ns, res4_above.u_macro/B_DOUT[30] to u_row_fetch.above_pin[30]/D
   output_setup/shift/slow_1p08V_125C  | 7.5234 ns, paddr[3] to prdata[4]
   setup/shift/slow_1p08V_125C         | 25.944 ns, paddr[11] to u_apb_registers.staging_weights[22]/D
   hold/func/slow_1p08V_125C           | 0.32225 ns, u_row_fetch.g_window[0].entry[20]/Q to g_window[1].entry[17]/SCD
   hold/func/fast_1p32V_m40C           | 0.086293 ns, scan_in[7] to u_apb_registers.staging_height[6]/SCD
   power total                         | 37.97 mW on the run test=workload, mode func, corner typ_1p20V_25C
   ir drop/VDD                         | 0.039417 % (at most 3), 0.473 mV
   ir drop/VSS                         | 0.037833 % (at most 3), 0.454 mV
   size cells                          | 28311 cells (at most 93000), buffers and ties aside
   coverage lines, branches            | 100 % (974 of 974), 100 % (440 of 440)
   mutants all, control                | 29 of 30 caught, 15 of 20 caught
   rtl                                 | not a full proof: 276 of 12674 compare points rest on 20000 random cycles
   port_skew/func/slow_1p08V_125C/clk  | 0.073935 ns (at most 0.5)
   drc                                 | 590 rules of the kit's deck, 0 violations
   lvs top/edelweiss                   | compared 361745 instances, 37270 nets and 180 ports; 0 opens, 0 shorts

The synthesized netlist has 29,240 cells with the ten macros; the sign-off's ``size`` count leaves out buffers and
ties. The worst setup path in ``shift`` is the APB read from ``paddr`` to ``prdata``, an output budget; the worst
register path in ``shift`` has 25.9 ns.

Figures
-------

Every figure of the README's table, from this release run:

==========================================  ==========================================================
target                                      result
==========================================  ==========================================================
core clock, setup slack, func, slow         +0.534 ns
hold slack, func, slow / fast               +0.322 ns / +0.086 ns
scan shift, setup slack, slow               +7.523 ns
scan chains                                 480, 481 (six), 266 flops, 3,632 in all, shift correctly
port budgets                                met from the mean clock arrival, port skew 74 ps
sustained rate, 640x360                     38,839 cycles (at most 40,000), output bit-identical
sustained rate, 1080p                       343,294 cycles (at most 360,000), output bit-identical
latency, last candidate read to output      7 cycles for every block, RTL assertion in every run
outline                                     core 2,034.24 x 1,270.08 um (1.602:1), 50.2% after routing
die                                         2,074.56 x 1,315.44 um, 2,728,959 um2
pin edges, macro orientations, layers       as specified (floorplan check, sign-off routing)
static IR drop                              0.04% (0.47 mV) on VDD, 0.04% (0.45 mV) on VSS, limit 3%
macro area                                  747,204 um2, ten macros, no 512x64
size                                        29,240 cells after synthesis, 36,816 placed and routed
DRC, LVS                                    0 violations, clean
coverage, mutants                           100% lines and branches, 29 of 30 and 15 of 20
equivalence of the routed netlist           5,488 of 5,488 points proven
hand-off views                              port timing of the test top within -15.3 to +6.4 ps (slow)
power (workload, typical)                   38.0 mW
==========================================  ==========================================================

The floorplan check reads the placed layout before the tree and the repairs, at 48.8% (band 48.0 to 50.0%); the
50.2% above is the routed cell area with the macros over the core. The views check read the test top within -12.2
to +4.8 ps of the block at the typical corner and -8.3 to +3.2 ps at the fast one, over 316 port checks each.

Against closure-1.1
-------------------

The ``record`` check compared the run's figures with ``runs/signoff.csv`` from ``closure-1.1`` and passed 16 of
16. No figure moved: slack, power, areas, wire length, cell counts, the field's cycles and the IR drop are the same
as in ``closure-1.1``, as are the rtl check's 276 of 12,674 points on random cycles and the views check's port
figures.

Against release 1.0
-------------------

================================  ======================  ======================
figure                            release 1.0             release 1.1
================================  ======================  ======================
cells after synthesis             36,957                  29,240
cells after routing               44,889                  36,816
cell area (um2)                   657,466                 550,226
die (um)                          2,160.96 x 1,372.14     2,074.56 x 1,315.44
die area (um2)                    2,965,140               2,728,959
utilization after routing         49.9%                   50.2%
power, workload, typical (mW)     38.4                    38.0
setup slack, func, slow (ns)      +0.576                  +0.534
hold slack, slow (ns)             +0.279                  +0.322
hold slack, fast (ns)             +0.084                  +0.086
setup slack, shift, slow (ns)     +7.667                  +7.523
port skew, clk, slow (ps)         118                     74
field_cycles (640x360)            38,839                  38,839
1080p field cycles                343,294                 343,294
static IR drop, worse rail        0.03% (0.36 mV)         0.04% (0.47 mV)
mutants, control                  16 of 20                15 of 20
register points proved            6,090                   5,488
================================  ======================  ======================

Changed since 1.0
-----------------

- The resolver's products are folded over the two cycles of a block: ceil((C-1)/2) multipliers per weighed lane,
  a binary partial sum at edge 4 and the full sum at edge 5, zero into the idle multiplier, and one copy of the
  select register per lane. Function, rate, the 7-cycle latency and the clock are unchanged; about 7,700 cells went
  (``runs/cell-count.rst``, ``runs/review-fold.rst``).
- The outline was frozen again for the smaller block: core 2,034.24 x 1,270.08 um, die 2,074.56 x 1,315.44 um
  (``runs/rtl-freeze.rst``). The specification's limits now carry that die.
- The hand-off views: the timing model's ``area`` is the die area, each corner's SDC and timing model are written in
  a session of that corner alone, the model times each gate input on its own, and the views check allows 30 ps less
  slack at the top than the block (60 ps before).
- The floorplan check's band is 48.0 to 50.0% placed (40 to 60% before).
- New tests: the resolver unit test at every legal value and the full bench at the built value, both in CI and in
  ``make signoff``.

Fault tests of the own checks
-----------------------------

After the release run, in the same clone and build folder, each own check was shown failing on its planted
faults:

.. code-block:: text

   make test-equivalence-routed   7 minutes   PASS: the faulty netlist fails the proof
                                              (one xnor in the fan-in of u_resolver.sum[0] turned into an xor:
                                              inconclusive, 5488 points undecided, the changed gate named)
   make test-resolver             9 s         resolver: PASS, the bench fails on every planted fault
   make test-bench-built          27 s        PASS: the faulty RTL fails 13 runs of the bench
   make test-check-views          40 s        4 of 4 planted faults caught
   make test-check-floorplan      28 s        6 of 6 planted faults caught

CI
--

CI (``.ci/run``, which calls ``make ci``) from a clean clone of commit d70ed40, the commit that adds this record,
with an empty environment but ``PATH`` and an empty HOME: passed in 5 minutes 41 seconds. Its ``signoff lock``
passed 3 of 3 items.

Not run
-------

- DRC without the kit's extra rules and without density rules (no metal fill). The SRAMs are black boxes in DRC
  and LVS.
- Mutants, coverage and the sign-off's bench runs at values other than seven candidates.

Open at release
---------------

- The block has 29,240 cells after synthesis, 5.7% under the estimate of about 31,000, with seven candidates. The
  margin that made 7 nearer than 8 (368 cells) is within what a small RTL change moves.
- Sign-off's RTL comparison rests 276 of 12,674 compare points on random cycles in this run. The project's own
  proof of the routed netlist proves every register bit.
- Six mutants survive (one among all modules, five among control), with their reasons in ``tb/README.rst``.
- Coverage and mutants are measured at seven candidates; the other legal values have short runs and the resolver
  unit test only.
- The static IR drop assumes a chip TopMetal2 grid of 150 um pitch.
- The timing model does not carry the bounds on ``rst_n``, ``presetn`` and ``test_mode`` exactly. The integration
  notes give the lines for the top.
- The flow's repair keeps the layout program's joint-input timing, so hold repair may pad some paths more than
  sign-off needs. This was not measured.
