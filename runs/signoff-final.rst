Sign-off of the frozen layout
=============================

We ran ``make signoff SIGNOFF_FLAGS=--record THREADS=12`` on the layout of the run ``rtl-freeze`` (frozen core
of 2,220.96 x 1,387.26 um, RTL of commit 5f9d6a6, flow and constraints of commit 0c74f2f). The make stages were
up to date, so the target ran the whole sign-off on them and then the own scripts. The sign-off took 22 minutes on
12 cores, most of it in DRC and LVS. The same target, run earlier from a clean clone with an empty HOME, rebuilt
every stage and gave the same checks.

.. code-block:: text

   SIGNOFF PASS edelweiss: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   scan shift: PASS, 4792 scan flops on 8 chains
   four-state run: PASS, every control output known in every cycle after reset
   FIGURE hd_field_cycles 343294
   chain lengths: 646 647 646 647 646 647 647 266
   FLOORPLAN CHECK PASS
   elaboration: ok CANDIDATES=7 refused

``record`` is not applicable in a run that writes ``runs/signoff.csv``. The figures it wrote are committed with
this record, so the next run compares with them.

Figures
-------

=============================  ===================  =========================
figure                         value                limit or target
=============================  ===================  =========================
setup slack, func, slow        +0.842 ns            >= 0
setup slack, shift, slow       +7.303 ns            >= 0
hold slack, fast / slow        +0.102 / +0.323 ns   >= 0
clock latency, skew (slow)     2.78 ns, 180 ps
port skew                      106 ps               held by the clocks check
router violations, DRC         0, 0                 0
static IR drop                 0.046% (0.56 mV)     3%
power (workload, typical)      41.4 mW
macro area                     747,204 um2          747,000 to 747,400
field_cycles (640x360)         38,839               40,000
1080p field                    343,294 cycles       360,000
cells (synthesis, placed)      47,557, 55,631       62,000 planned
cell area, utilization         797,117 um2, 50.1%   50%
core (um)                      2,220.96 x 1,387.26
die (um)                       2,261.28 x 1,432.62
coverage (lines, branches)     100%, 100%           90%
mutants (all, control)         29 of 30, 15 of 20   26 of 30, 14 of 20
=============================  ===================  =========================

Compared with the first full sign-off on the provisional core, the frozen layout has 78 ps more setup slack and
11 ps more hold slack. We did not separate the parts that the larger core, the lift of the rotated macros and the
repair margin each contribute.

Not checked here
----------------

- DRC ran without the kit's extra rules (``[decks] extra_rules = false``, as a release of over 10,000 cells runs
  it) and without density rules, since the block has no metal fill. The SRAMs are black boxes in DRC and LVS.
- The RTL comparison proved 14,973 of 16,154 points. The other 1,181, the resolver's sums, rest on 20,000 random
  cycles.
- Crossings are searched in ``func`` only. The shift mode was timed.
- The static IR drop rests on feed points where a chip TopMetal2 grid of 150 um pitch would cross the block's
  straps. The chip's own share of the 3% is not known here.
- The views were not read back into a test top, and the ECO round was not repeated on this layout.
