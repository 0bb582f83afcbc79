RTL freeze: the outline
=======================

Refreeze for the folded resolver (release 1.1)
----------------------------------------------

Folding the resolver's products over the two cycles of a block (commit dbc4150) took the block from 36,967 to
29,250 cells at trial synthesis, so the 1.0 outline would have run at about 45% utilization after routing. The
specification fixes the outline at 50% and 1.6:1 at RTL freeze, so we froze it again from a routed run of the
folded RTL, counted as before: every standard cell of the routed layout except fill.

Three runs led to it, each with the whole flow on 8 threads in about three minutes:

- ``fold-place`` and ``fold-freeze``: the fold with one select register, built at 8 after the first trial, from
  a working copy of the RTL that was not committed in that form. On the
  1.0 outline it placed with +0.80 ns at the slow corner with scan flops, clock gates, OCV and uncertainty, the
  folded stages at +0.83 ns, and routed with 584,885 um2 of cells. On the outline frozen from that (2,064.48 x
  1,288.98 um) it routed with +0.45 ns. Its folded stage took 6.66 ns from the select's clock-to-output to the sum
  register, 0.6 ns of it in the select's buffer tree to about 740 inputs, which confirmed design review F1. Each
  lane then got its own select copy, the trial of that RTL put 7 nearest the estimate, and the 8-candidate outline
  was dropped.
- ``fold7-provisional``: the RTL of commit dbc4150 at 7 on the 8-candidate outline. Placed +0.91 ns, routed +0.68 ns, 35,901
  cells of 545,851 um2 after routing, 48.6% utilization.

.. code-block:: text

   core area = (747,204 + 545,851) um2 / 0.50 = 2,586,110 um2
   width     = sqrt(2,586,110 x 1.6) = 2,034.2 um  ->  4,238 sites of 0.48 um = 2,034.24 um
   height    = sqrt(2,586,110 / 1.6) = 1,271.3 um  ->    336 rows of 3.78 um  = 1,270.08 um

The frozen core is 2,034.24 x 1,270.08 um (2,583,648 um2, 1.602:1), and the die with the core ring 2,074.56 x
1,315.44 um (2,728,959 um2). The project's sign-off configuration holds the die to 2,728,800 to 2,729,100 um2 as
the goal ``die_area_refrozen_um2``. The locked limits still name the 1.0 die, so their ``die_area_um2`` goal is
listed in ``signoff/pending`` with both die areas until the specification's limits are updated.

The floorplan script places the macros, keep-outs, pin spans and grid from the die size, so only the core size in
``flow/settings.tcl`` changed. On the new outline the rows hold 1,666.56 um of macro and 80 um of keep-outs in a
core 2,034.24 um wide, which leaves 287.68 um between the south row's pairs for the 105 south pins. Between the rows
lie 1,270.08 - 191.34 - 118.78 - 40 = 919.96 um, which hold ``res4_above`` (685.49 um) with its 40.32 um lift.
The power grid keeps its pitches (Metal5 every 14 rows, TopMetal1 every 50.4 um), and the feed points were written
again from the routed layout: 378 for ``VDD`` on 42 straps and 344 for ``VSS`` on 43, at the crossings of the
assumed 150 um chip grid. The floorplan check passed (48.8% after placement, every macro inside the core with its
pins toward the logic and its keep-outs clear, 178 pins on their edges below TopMetal1, eight chains of 480 or 481
``clk`` flops and 266 ``pclk`` flops).

==========================  ====================  ====================  ====================
figure                      1.0 frozen            provisional (7)       refrozen (7)
==========================  ====================  ====================  ====================
core (um)                   2,120.64 x 1,326.78   2,064.48 x 1,288.98   2,034.24 x 1,270.08
die area (um2)              2,965,140             2,808,519             2,728,959
WNS, slow, placed (ns)      +0.802                +0.912                +0.596
WNS, slow, routed (ns)      +0.282                +0.676                +0.450
hold, fast (ns)             +0.048                +0.034                +0.038
router violations           0                     0                     0
cells after routing         44,867                35,901                36,816
cell area (um2)             657,306               545,851               550,226
utilization after routing   49.9%                 48.6%                 50.2%
==========================  ====================  ====================  ====================

The figures are the flow's own, after extraction of the routed layout. The refrozen run routed 4,375 um2 more
cells than the provisional one (more repair buffers on the smaller core), so it ends at 50.2% rather than 50.0%.

Release 1.0 freeze
------------------

The outline was first frozen with nine candidates, at 2,220.96 x 1,387.26 um. After the review of the
``CANDIDATES`` range (V1 to V4) the block is built with seven, which takes about 10,000 cells out of the resolver,
so the outline was frozen again from a routed run of the seven-candidate RTL (commit e6bd26f and the flow of
commit aab95e3).

Provisional run
~~~~~~~~~~~~~~~

The provisional core came from the synthesized cell area, 522,974 um2, grown by the ratio that the nine-candidate
block showed between synthesis and routing (797,117 / 648,629), and sized at 50% and 1.6:1 with the macros:
2,109.12 x 1,319.22 um. The whole flow took 75 s on 8 threads.

Two faults showed up on the way and were fixed before the outline was taken:

- The floorplan check failed on the first run: chain 7 ended on ``u_apb_reset.stage1``, the first stage of the
  APB reset synchronizer. The stitch keeps flops that load a constant off the chain ends, but this one's tie cell
  was behind a buffer and an inverter, which the stitch did not trace. It now traces back through buffers and
  inverters, and finds 145 such flops instead of 141.
- With that fixed, the same run missed setup by 0.13 ns (TNS -19.5 ns) on ``scan_en`` into the ``pclk`` flops. In
  layout ``scan_en`` is free, and its ``pclk`` loads fell under the crossing bound of one core period, measured
  from the mean clock arrival at which its input budget starts. Sign-off holds ``scan_en`` at 0 in ``func``, so
  the path exists only in layout. It is now bounded there by one ``pclk`` period, as ``test_mode`` is.

.. code-block:: text

   stage place   setup_wns 0.872 hold_fast -0.148 cells 42116 cell_area 622806 utilization 49.2
   stage route   setup_wns 0.781 hold_fast  0.042 cells 44160 cell_area 658266 utilization 50.5

Placed setup slack at the slow corner, with scan flops, clock gates, 5% OCV and 250 ps of uncertainty, was
+0.87 ns, well inside the 5% of the period (-0.42 ns) that the freeze allows.

The frozen outline
~~~~~~~~~~~~~~~~~~

The cell area is that of every standard cell in the routed layout except the fill cells: logic, flops, clock
gates, clock and repair buffers, tie cells and antenna diodes. The flow inserts no decap or tap cells. This is
also what sign-off counts as ``cell_area_um2``.

.. code-block:: text

   core area = (747,204 + 658,266) um2 / 0.50 = 2,810,940 um2
   width     = sqrt(2,810,940 x 1.6) = 2,120.7 um  ->  4,418 sites of 0.48 um = 2,120.64 um
   height    = sqrt(2,810,940 / 1.6) = 1,325.4 um  ->    351 rows of 3.78 um  = 1,326.78 um

The frozen core is 2,120.64 x 1,326.78 um (2,813,623 um2, 1.598:1). The die adds the core ring and measures
2,160.96 x 1,372.14 um (2,965,140 um2). The sign-off configuration holds the die area to 2,965,000 to 2,965,300 um2
as a goal of its own, since the locked limits do not carry the outline yet.

The floorplan script places every macro, keep-out and pin span from the die size, so the refit needed no edit of
it. The north row, the south row with its pin span between the pairs, ``est8`` and ``res4_above`` on the side
edges with the 40.32 um lift, the 20 um keep-outs along the pin edges and the power grid all follow the new
outline. The floorplan check passed (1.598:1, 48.7% after placement, every macro inside the core with its pins
toward the logic and its keep-outs clear, every pin on its edge below TopMetal1, eight chains). The grid report
shows every macro supply stripe connected, 36, 36 and 32 on each macro. The feed points for static IR drop were
written again from the routed layout (396 for each rail on 44 straps).

==========================  ====================  ====================
figure                      provisional           frozen
==========================  ====================  ====================
core (um)                   2,109.12 x 1,319.22   2,120.64 x 1,326.78
WNS, slow, placed (ns)      +0.872                +0.802
WNS, slow, routed (ns)      +0.781                +0.282
hold, fast (ns)             +0.042                +0.048
router violations           0                     0
cells                       44,160                44,867
cell area (um2)             658,266               657,306
utilization                 50.5%                 49.9%
==========================  ====================  ====================

The figures are the flow's own, after extraction of the routed layout. The worst path of the frozen run runs from
a window register into a distance register of the resolver (+0.28 ns in the flow, +0.58 ns at sign-off). Global
route left no overflow.
