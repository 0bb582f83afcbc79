Release 1.0
===========

Release 1.0 of Edelweiss-MVP is commit cac003c. We cloned it into a fresh folder whose build folder was empty,
and ran the two release steps there one after the other, with ``PDK_ROOT`` and ``FLOW_HOME`` at the installed
places and 8 threads.

.. code-block:: text

   make signoff                                              24 minutes
   SIGNOFF PASS edelweiss: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/edelweiss.toml --release -j 8          17 minutes
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1041 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS edelweiss: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` rebuilt every stage from synthesis to the GDS and the hand-off views, the ECO round included,
ran the whole sign-off, and then the project's own scripts, which all passed. The layout came out identical to the
run ``signoff-refreeze``, and the ``record`` check compared every recorded figure with ``runs/signoff.csv`` and
found them equal. The ``--release`` run judged the same build folder again with the release bars, which leave no
check open. It runs DRC without the kit's extra rules, as it does for a block of over 10,000 cells.

Figures
-------

Every figure of the README's table, from this release run:

==========================================  ==========================================================
target                                      result
==========================================  ==========================================================
core clock, setup slack, func, slow         +0.576 ns
hold slack, func, slow / fast               +0.279 ns / +0.084 ns
scan shift, setup slack, slow               +7.667 ns
scan chains                                 566, 567 (six), 266 flops, 4,234 in all, shift correctly
port budgets                                met from the mean clock arrival, port skew 118 ps
sustained rate, 640x360                     38,839 cycles (at most 40,000), output bit-identical
sustained rate, 1080p                       343,294 cycles (at most 360,000), output bit-identical
latency, last candidate read to output      7 cycles for every block, RTL assertion in every run
outline                                     core 2,120.64 x 1,326.78 um (1.598:1), 49.9%
die                                         2,160.96 x 1,372.14 um, 2,965,140 um2
pin edges, macro orientations, layers       as specified (floorplan check, sign-off routing)
static IR drop                              0.03% (0.36 mV), limit 3%
macro area                                  747,204 um2, ten macros, no 512x64
size                                        36,957 cells after synthesis, 44,889 placed
DRC, LVS                                    0 violations, clean
coverage, mutants                           100% lines and branches, 29 of 30 and 16 of 20
equivalence of the routed netlist           6,090 of 6,090 points proven
hand-off views                              port timing of the test top within -54.2 to +6.7 ps (slow)
power (workload, typical)                   38.4 mW
==========================================  ==========================================================

The sustained workload run (``+test=workload``) compares every output block of the 640x360 field with the
reference model's expected field and fails on the first difference. The RTL assertion on the 7-cycle bound is
active in every bench run, on RTL and in the sign-off's gate-level runs, and no run reported it. The 1080p run is
the script ``tests/hd/hd_field.py``.

Open at release
---------------

- The block has 36,957 cells against the estimate of about 31,000, with seven candidates, the nearest legal value.
- DRC without the kit's extra rules and without density rules (no metal fill). The SRAMs are black boxes in DRC
  and LVS.
- Sign-off's RTL comparison rests 515 of 14,480 compare points on random cycles. The project's own proof of the
  routed netlist proves every register bit, outside CI.
- Four mutants survive, with their reasons in ``tb/README.rst``.
- Coverage and mutants are measured at seven candidates, the other legal values have short runs only.
- The static IR drop assumes a chip TopMetal2 grid of 150 um pitch, and the die-area goal is in the project's
  configuration, not yet in the locked limits.
- The timing model does not carry the bounds on ``rst_n``, ``presetn`` and ``test_mode`` exactly. The integration
  notes give the lines for the top.
