RTL freeze: the frozen outline
==============================

At RTL freeze the outline is fixed from the cell area of a routed run, so that
the block ends at 50% utilization once scan, the clock tree and repair are in.
We took the cell area that sign-off measured on the routed layout of the run
``tie-and-port-cells`` (``cell_area_um2`` in the run ``signoff-full1``) and the
area of the ten macros:

.. code-block:: text

   core area = (747,204 + 794,475) um2 / 0.50 = 3,083,358 um2
   width     = sqrt(3,083,358 x 1.6) = 2,221.1 um  ->  4,627 sites of 0.48 um = 2,220.96 um
   height    = sqrt(3,083,358 / 1.6) = 1,388.2 um  ->    367 rows of 3.78 um  = 1,387.26 um

The frozen core is 2,220.96 x 1,387.26 um (3,081,049 um2, 1.601:1). The die
adds 20.16 um on the west and east and 22.68 um on the south and north for the
core ring, which gives 2,261.28 x 1,432.62 um. Both sizes stand in the flow's
floorplan settings, and the floorplan script now rounds them to whole sites
and rows instead of cutting them down.

The runs below used the RTL of commit 5f9d6a6. It differs from that of the
provisional runs in the input stream's handling of entries left over from an
aborted field and in one assertion.

Macros and pins on the frozen outline
-------------------------------------

The rows grow with the core, so the free span of the south row and the pin
spans grow too. The floorplan check (``make check-floorplan``) passes on the
placed design of every run below: outline 1.601:1, 48.8% utilization after
placement, every macro inside the core with its pins toward the logic and its
keep-outs clear, every pin on its edge and below TopMetal1, and eight chains.

=============  ========================  ========================
pins           provisional core          frozen core
=============  ========================  ========================
west (38)      608.10 to 1,120.56 um     648.42 to 1,188.60 um
east (35)      876.95 to 1,120.56 um     917.27 to 1,188.60 um
south (105)    903.44 to 1,246.48 um     903.44 to 1,357.84 um
=============  ========================  ========================

Rotated macros lifted off the south row
---------------------------------------

The first run on the frozen outline (``rtl-freeze-unlifted``) met timing and
routed clean, but sign-off's electrical check failed on ``res16_odd``:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 32 pins over; worst res16_odd.u_macro/A_BIST_DIN[31] 0.9442 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst res16_odd.u_macro/A_DOUT[29] 78.1 fF (at most 64)

``est8`` and ``res4_above`` stood a macro gap above the south row, so that
their halos met the south row's pin keep-out. Each covers one end of a south
macro's pin edge (``est16_even`` from 20 to 231 um, ``res16_odd`` from 1,981
to 2,241 um), and no cell could be placed there. The tie cells of 32 BIST and
mask pins of ``res16_odd`` ended behind one buffer 240 um away, and the read
data register of ``A_DOUT[29]`` 600 um away. The provisional layout had the
same two covered ends and passed, so the miss rested on where placement
happened to put those cells.

We lifted both rotated macros by 40.32 um, which leaves a band of about 30 um
of rows above each covered end. A first lift of 40.24 um
(``rtl-freeze-lift-offtrack``) left one Metal2 spacing violation at the pin
edge of ``est8`` after every round of the router. The lift is now a whole
number of horizontal tracks (96 of 0.42 um), which keeps the rotated macros'
pins where the router reached them before.

The next run (``rtl-freeze-no-margin``) passed the flow's own electrical
report at global route but not after detailed routing
(``est4_1.u_macro/A_DIN[22]``, 0.64 ns for 0.60 ns). Design repair at
placement and global route now keeps 15% of each slew and capacitance limit
in hand, since sign-off's slow corner adds 12% to the wire capacitance of the
kit's nominal rules.

Results
-------

==========================  =================  =====================  ==================
figure                      provisional        frozen, unlifted       frozen, adopted
                            (tie-and-port)     (rtl-freeze-unlifted)  (rtl-freeze)
==========================  =================  =====================  ==================
core (um)                   2,109.6 x 1,319.2  2,220.96 x 1,387.26    2,220.96 x 1,387.26
WNS, slow (ns)              +0.682             +0.437                 +0.308
TNS, slow (ns)              0                  0                      0
hold, slow (ns)             +0.217             +0.162                 +0.236
hold, fast (ns)             +0.054             +0.030                 +0.060
global route overflow       0                  0                      0
router violations           0                  0                      0
cells                       54,969             55,607                 55,631
cell area (um2)             794,475            798,877                797,117
utilization                 55.4%              50.2%                  50.1%
sign-off electrical         19 of 19           9 of 19                19 of 19
==========================  =================  =====================  ==================

All figures are the flow's, after extraction of the routed layout, except the
last row. Global route left 6 gcell edges over the adjusted capacity by 7
tracks in all, each with free tracks, so the overflow is 0. The worst setup
path is ``scan_en`` into the ``pclk`` flops (+0.31 ns under the crossing
bound), and the worst ``clk`` path runs from a window register into the
resolver's distance stage (+0.81 ns). The worst hold is at the fast corner on
the APB port path from ``penable`` to ``pslverr`` (+0.06 ns). The clock tree
puts the macros 51 to 111 ps ahead of the registers' mean arrival of 2.69 ns,
inside the planned 0.4 ns.

Sign-off on the adopted layout
------------------------------

We ran the layout and timing groups of sign-off on copies of the adopted
run's files, with ``--only placement,slack,electrical,clocks,corners,parasitics,grid,macros,routing,antenna,power,ir``.
All twelve passed in 11 minutes (SIGNOFF PARTIAL, as with any ``--only``).
The same groups on the unlifted run failed electrical alone.

==============================  ==================  =================
figure                          adopted layout      limit or target
==============================  ==================  =================
setup slack, func, slow         +0.842 ns           >= 0
hold slack, func, slow          +0.323 ns           >= 0
hold slack, func, fast          +0.102 ns           >= 0
setup slack, shift, slow        +7.303 ns           >= 0
clock latency, skew (slow)      2.78 ns, 180 ps
port skew                       106 ps
static IR drop                  0.046% (0.56 mV)    3%
power (workload, typical)       41.4 mW
utilization                     50.1%               50% at freeze
router violations               0                   0
signal wire                     3.37 m
==============================  ==================  =================

The feed points of ``signoff/edelweiss.power.toml`` were written again from
the adopted layout (460 for VDD and 414 for VSS on 46 straps each).

We then ran ``make signoff`` in a fresh clone of the repository with these
changes, with an empty home folder. It rebuilt every stage to the GDS and the
views, ran the whole sign-off and the own scripts, and took 23 minutes. The
layout came out identical to the adopted run, with the same figures.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1240 s
   PASS  lvs          12 of 12 items passed, 1256 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for edelweiss: run once with --record, and commit it
   SIGNOFF FAIL edelweiss (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

Every other check passed, among them gate-level simulation, structure,
crossings, equivalence, DRC (without the kit's extra rules), LVS and static
IR drop. ``record`` fails until a run with ``--record`` is
committed, and ``lock`` had nothing to compare in a clone outside the
project's own folder. The scan shift, four-state, 1080p, floorplan and
elaboration scripts passed, and make ended with an error because the
command's verdict was FAIL.

Hand-off views
--------------

The hand-off views (``make views``) were written from the adopted layout into
``build/edelweiss/views``: the merged GDS, the LEF abstract (178 signal pins,
supply pins on TopMetal1), the netlist, the constraints, and the parasitics
and timing model of the slow, typical and fast corners. The models differ by
corner as they should, for example 4.30, 2.60 and 1.67 ns from ``clk`` to
``out_valid`` at the smallest load.

Not run
-------

- ``make signoff SIGNOFF_FLAGS=--record``, which writes the figures that the
  ``record`` check compares with.
- The ECO round (``make eco``) was not repeated on the frozen outline.
- Sign-off does not judge the views, and they were not read back into a test
  top.
