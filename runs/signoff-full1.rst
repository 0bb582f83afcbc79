First full sign-off run
=======================

We ran every sign-off group once on the routed layout of the run ``tie-and-port-cells`` (provisional core of
2,109.6 x 1,319.2 um, RTL of commit 8a1991b), with both modes at the slow, typical and fast corners, the feed
points of a 150 um TopMetal2 grid and the kit's DRC without its extra rules. The command was
``signoff run signoff/edelweiss.toml -D layout=build/snap1 -j 8`` (``build/snap1`` held copies of that run's
``synth.v``, ``final.def`` and ``final.gds``). It took 25 minutes, most of it in DRC and LVS.

Verdict and misses
------------------

The verdict was SIGNOFF FAIL on two checks. Every other check passed.

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 47 s
           fail constant_output: 16 constant outputs not listed under [[allow]] what = "constant_output": prdata[16], ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for edelweiss: run once with --record, and commit it
   SIGNOFF FAIL edelweiss (not signed off): 28 passed; failed: structure, record; not applicable: frozen, rebuilt, levels, faults

- ``prdata[31:16]`` are tied to zero, because no register has a field above bit 15. We listed them under
  ``[[allow]]`` with that reason. Nothing in the design changed.
- ``record`` needs a run with ``--record``. We leave that to the run on the frozen outline, since the figures
  move with the outline.

Figures
-------

=============================  ==================  ===========================
figure                         value               limit or goal
=============================  ==================  ===========================
setup slack, func, slow        +0.764 ns           >= 0
hold slack, fast               +0.091 ns           >= 0
hold slack, slow               +0.315 ns           >= 0
clock latency, skew (slow)     2.28 ns, 160 ps
port skew                      108 ps              held by the clocks check 
router violations, DRC         0, 0                0
LVS, antenna                   pass, pass
static IR drop                 0.035% (0.42 mV)    3%
power (workload, typical)      41.4 mW
macro area                     747,204 um2         747,000 to 747,400
field_cycles (640x360)         38,839              40,000
cells (synthesis, placed)      47,583, 54,969      62,000 planned, 93,000 max
cell area                      794,475 um2
utilization                    55.4%               50% once frozen
coverage (lines, branches)     100%, 100%          90%
mutants (all, control)         29 of 30, 15 of 20  26 of 30, 14 of 20
=============================  ==================  ===========================

The equivalence check proved the routed netlist equal to the synthesized one. The RTL comparison proved 14,972 of
16,154 points, and the other 1,182 (the resolver's sums) rest on 20,000 random cycles, as the check notes.

Not checked here
----------------

- DRC ran without the kit's extra rules (``[decks] extra_rules = false``), which a release of over 10,000 cells
  also leaves out, and without density rules, since the block has no fill yet.
- The SRAM macros are black boxes in DRC and LVS, and their timing rests on the kit's Liberty.
- The ``shift`` mode was timed, but crossings are searched in ``func`` only.
- The static IR drop is low because the block draws 41 mW over 88 TopMetal1 straps. It rests on the assumed chip
  grid, which the integration must confirm.
