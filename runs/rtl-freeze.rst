RTL freeze: the outline for seven candidates
============================================

The outline was first frozen with nine candidates, at 2,220.96 x 1,387.26 um. After the review of the
``CANDIDATES`` range (V1 to V4) the block is built with seven, which takes about 10,000 cells out of the resolver,
so the outline was frozen again from a routed run of the seven-candidate RTL (commit e6bd26f and the flow of
commit aab95e3).

Provisional run
---------------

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
------------------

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
