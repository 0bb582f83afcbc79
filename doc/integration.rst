Edelweiss-MVP integration notes
===============================

``edelweiss`` is delivered as a hard macro for the chip's top level. It is one flat block on the IHP SG13G2 PDK
with ten SRAM macros inside, a core clock ``clk`` at 118.8 MHz and an APB clock ``pclk`` at 50 MHz that is
asynchronous to it. Its ports and registers are specified in the Edelweiss-MVP interface notes, and its function
in the Edelweiss-MVP plan.

The outline, pin, power grid, keep-out, macro and scan chain figures below are those of releases 1.3, 1.4 and
1.4.1, which share them, and the timing model's clock latencies are those of releases 1.4 and 1.4.1. The sections
Release 1.4.1 and Release 1.4 give what those releases change for the chip, with their figures from runs
``spares-1.4`` and ``eco-1.4.1`` and the release records of 1.4 and 1.4.1. The other timing, power and views figures
below, the port budgets' margins among them, are those of release 1.3, from its release run ``release-1.3``, in
which ``make signoff`` built the release's sources in a fresh clone from RTL to the GDS and the hand-off views and
ran the whole sign-off and the project's own checks on them (release record of 1.3). They were not measured again
for 1.4. Release 1.2's figures stand beside them where the chip sees a change. The outline is the one refrozen for
the folded resolver (RTL freeze record, section Refreeze for the folded resolver). Positions are in um from the block's lower-left corner.

Release 2.0 and the UHD derivative
----------------------------------

From release 2.0 the block comes in two levels, each a hard macro of its own, with the same ports, registers and
protocol (interface notes, section UHD derivative). The figures of this section come from runs ``respin-2.0`` and
``uhd-rtl-freeze``. The sections below it describe ``edelweiss`` as released in 1.3 to 1.4.1.

Release 2.1 has the netlists and routed DEFs of release 2.0 at both levels (run ``release-2.1``), so its views
serve the chip as those of 2.0 do. The merged GDS differs only in its record dates. What changed is the
verification of the derivative and the specification's limits, which now hold its frozen die area.

``edelweiss`` 2.0 is laid out again from RTL that holds the cost limit of release 1.4.1. Its function at the ports
is that of 1.4.1. For the chip it keeps the outline, the die, the pin positions, the macro positions and
orientations, the power grid and its supply pins, and it changes:

- the GDS, every mask, the LEF obstructions and the netlist (29,041 cells after synthesis, 34,999 routed);
- the macro instance paths, which gain the generate block of the stores (``g_stores.est4_0.u_macro`` and so on);
- the timing model: worst setup slack inside +0.869 ns at the slow corner, hold +0.069 ns at the fast corner,
  clock latency 1.531 ns at the slow corner, port skew 141 ps;
- the scan chains' contents and order (3,645 flops, chains of 482 to 483 and 266), not their ports;
- power on the sustained workload at the typical corner, 27.86 mW.

``edelweiss_uhd`` serves 2160p at 99 MHz. Its views are written under ``build/edelweiss_uhd/views`` by ``make
views DESIGN=edelweiss_uhd``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``edelweiss_uhd``
   * - die, core
     - 2,458.08 x 1,557.36 um (3,828,115 um2), core 2,417.76 x 1,512.00 um at (20.16, 22.68)
   * - pins
     - ``in_*`` on the west edge (38 pins on Metal3, y = 929.04 to 960.12 um), ``out_*`` on the east edge (35 pins
       on Metal3, y = 1,064.70 to 1,093.26 um), the rest on the south edge (105 pins on Metal2, x = 1,179.36 to
       1,279.20 um), two tracks apart at the positions of ``flow/levels/edelweiss_uhd_pins.tcl``
   * - supplies
     - ``VDD`` and ``VSS`` on the TopMetal1 straps, fed at a 150 um TopMetal2 grid's crossings; TopMetal2 free
   * - macros
     - four 1P 512x32 on the south edge, four 1P 1024x32 on the north edge, ``est8`` (1P 1024x32) on the west
       edge and ``res4_above`` (2P 1024x32) on the east edge, under ``u_edelweiss.g_stores``
   * - clocks
     - ``clk`` 10.101 ns, ``pclk`` 20 ns; latency 1.500 ns at the slow corner, skew 187 ps
   * - timing inside
     - setup +1.688 ns at the slow corner, hold +0.075 ns at the fast corner, port skew 115 ps
   * - scan
     - eight chains, 3,699 flops (489 to 490 ``clk`` flops in chains 0 to 6, 270 ``pclk`` flops in chain 7)
   * - power, typical corner, sustained workload
     - 26.44 mW; static IR drop 0.022% (VDD) and 0.021% (VSS) of the 3% share

The derivative's port budgets are the base level's shares of its core cycle (plan, section UHD derivative). Its
integration was not tried in a chip top here, and its timing model was read back only by the views check.

Release 1.4.1
-------------

Release 1.4.1 sends ``cost`` on ``out_data`` limited to 1023 (interface notes, Output stream), so bit 10 is always
0. It is a metal-only ECO on the routed layout of release 1.4 that connects twelve of its spare cells, ten OR gates
and two buffers, and ties bit 10 of the output register low (ECO record of 1.4.1). For the chip it changes:

- The masks of Metal1 to Metal5 and Via1 to Via4, and only those. Every cell, fill included, keeps its master,
  place and orientation, so the base masks of release 1.4 stay. TopVia1, TopMetal1, the power grid, the pins and
  the outline are unchanged.
- The LEF obstructions on Metal1 to Metal5 near the output register, about (1,540 to 1,625, 905 to 955) um.
- The timing model: the paths into the output register's cost bits are longer, and the worst setup slack inside
  the block at the slow corner falls from +0.897 to +0.748 ns. The clock tree, its latencies and the port timing
  are those of release 1.4.
- Nothing else: the scan chains, the test patterns of release 1.4, power (28.34 mW) and the views' ports stay.

The hand-off views of release 1.4.1 are those that ``make eco-views`` writes under ``build/edelweiss_eco/views``
from its release run. Release 1.4 is rebuilt from its own commit (README, Status).

Release 1.4
-----------

Release 1.4 is release 1.3 with 562 spare cells in its base layers, in groups on a 5 x 4 grid over the core and
beside the logic that a fix most likely touches (plan, section Spare cells and ECOs). A later fix can then be made
by a change of the metal and via masks alone. The function, ports, pin positions, outline, macros and power grid of
release 1.3 stay. Release 1.4 is a new layout from the same RTL, so for the chip it changes:

- The GDS, every mask below TopVia1 included. The spares and the placement around them are new.
- The LEF obstructions on Metal1 to Metal5 (10,072 rectangles, 9,980 in release 1.3). The TopMetal1 obstruction,
  the supply pins and every signal pin are unchanged.
- The clock tree and the timing model. Sign-off's ``clk`` insertion delay at the slow corner is 1.620 ns (1.519 ns
  in release 1.3), and the model's ``minimum_period`` on ``clk`` at the slow corner is 7.874 ns (7.669 ns). The
  model's clock latencies are in the table under Timing model notes.
- The scan chains keep the flops and the order of release 1.3 on the same eight chains (3,645 scan flops; the
  chain order script compared the two routed netlists). The 30 spare flops are plain flops on no chain, with
  clock, reset and data tied low. Patterns of release 1.3 need new timing, since the tree is new.
- Power: 28.34 mW at the typical corner on the sustained workload (27.91 mW in release 1.3). The spares leak
  0.08 uW and do not switch; the rest comes from the new tree and repair.

Release 1.3
-----------

Release 1.3 has the function of release 1.2, bit for bit, and draws less power (Edelweiss-MVP plan, section Power
recovery). Clock gates now stop the clock of the registers that load once a block, a row or a field, and of the pin
registers of the macros' read ports. At seven candidates an L8 or L4 block reads one coarse row fewer for its parent
column, and the registers of the resolver lanes that only the median weighs load only for a median window. The clock
tree is built without a forced buffer distance.

Release 1.2 was an ECO on the layout of release 1.1. Release 1.3 is a new layout from RTL with the same floorplan
and power grid scripts, so cell placement, clock tree, routing and every view are new. For the chip it changes:

- The GDS and the LEF obstructions. The Metal1 to Metal5 obstructions of the LEF are drawn from the new routing
  (9,980 rectangles in all). The TopMetal1 obstruction, the supply pins and every signal pin are unchanged.
- The clock tree. The tree builder reports 7 levels for ``clk``, against 21 for the tree of releases 1.1 and 1.2,
  and sign-off's ``clk`` insertion delay at the slow corner falls from 2.600 to 1.519 ns. The timing model's clock
  latencies fall with it (table under Timing model notes), and so do the reference arrivals of the port budgets
  (table under Port budgets). The model's ``minimum_period`` on
  ``clk`` at the slow corner is 7.669 ns (8.392 ns in release 1.2).
- Port timing at the top. The budgets are the same, but the input and output delays that the top derives from them
  move with the reference arrivals. The worst hold slack at the fast corner is +0.089 ns inside the fetch, and
  +0.091 ns at a port (``scan_in[3]``), against +0.086 ns at ``scan_in[7]`` in release 1.2, on top of the 50 ps of
  hold uncertainty.
- The scan chains. The power recovery adds 13 flops, so the block has 3,645 scan flops, and the chains are stitched
  again by location (table under Test). Test patterns of release 1.2 do not apply.
- Power. The block draws 27.91 mW at the typical corner on the sustained workload, against 37.97 mW in release 1.2
  and the plan's goal of at most 34.2 mW.

.. list-table::
   :header-rows: 1

   * - Power at the typical corner, sustained workload
     - Release 1.2 (mW)
     - Release 1.3 (mW)
   * - internal
     - 29.894
     - 21.301
   * - switching
     - 8.066
     - 6.601
   * - leakage
     - 0.009
     - 0.009
   * - clock network
     - 8.422
     - 3.629
   * - sequential
     - 11.789
     - 7.465
   * - combinational
     - 6.124
     - 6.099
   * - macro
     - 11.634
     - 10.719
   * - total
     - 37.968
     - 27.911

The first three rows and the next four are two splits of the same total. Sign-off computes the power on the
routed layout with the typical parasitics, from the activity of the 640x360 field with ``in_valid`` and
``out_ready`` high. The activity comes from a simulation without cell delays, so glitch power is left out.

It keeps the ports and their directions, every signal pin's position, layer and size (the floorplan places them
from a table written from release 1.2's routed DEF), the outline, the power grid and
its supply pins, the feed points, the macro placement, the APB register set, the reset behavior, the stream timing
and rate, the 7-cycle bound and the port budgets. The 640x360 field still takes 38,839 cycles and the 1080p field
343,294. The output is that of release 1.2 bit for bit, because every bench run matches the reference model of
release 1.2, which is unchanged, limits on ``out_data`` included.

Release 1.2
-----------

Release 1.2 was an ECO of 25 gates on the routed layout of release 1.1 (ECO record of 1.2). It limited each
block's ``mvx`` on ``out_data`` to -512..511 and its ``mvy`` to -256..255, so the frame interpolator's fetch
window can be sized for 128 pixels each way horizontally and 64 vertically (interface notes, Output stream). For
the chip it changed a few LEF obstruction rectangles near (1,650, 904 to 1,001) um, and the model's
``minimum_period`` on ``clk`` rose from 8.158 to 8.392 ns at the slow corner. It kept every pin, the clock tree
and the scan chains of release 1.1. Release 1.2 is rebuilt from its own commit, accf853.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die (LEF ``SIZE``)
     - 2,074.56 x 1,315.44 um, 2,728,959 um2
   * - origin
     - lower-left corner at (0, 0), ``FOREIGN edelweiss 0 0``, ``CLASS BLOCK``
   * - core
     - 2,034.24 x 1,270.08 um at (20.16, 22.68), 336 rows of 4,238 ``CoreSite`` sites (0.48 x 3.78 um)
   * - margin between die and core
     - 20.16 um west and east, 22.68 um south and north, holding the core ring

The timing model's ``area`` attribute is the die area. The model script reads the die from the routed database
each time it writes the model, so the attribute follows the outline, and the views check holds it to the die area
of the routed DEF within 1 um2. Floorplanning at the top can take the footprint from the model or the LEF ``SIZE``.

Pins
----

Every signal pin lies on the die edge, 0.2 um wide and 0.72 um deep. The west and east pins are on Metal3 and step
in 0.84 um (two Metal3 tracks), the south pins are on Metal2 and step in 0.96 um (two Metal2 tracks). The north
edge has no pins.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Edge
     - Layer
     - Span (um)
   * - estimator input
     - ``in_data[31:0]``, ``in_level[1:0]``, ``in_row_start``, ``in_field_start``, ``in_valid``, ``in_ready``
     - 38
     - west
     - Metal3
     - y 648.90 to 732.06
   * - output stream
     - ``out_data[31:0]``, ``out_row_start``, ``out_valid``, ``out_ready``
     - 35
     - east
     - Metal3
     - y 917.70 to 958.86
   * - field strobes
     - ``fld_start``, ``fld_done``
     - 2
     - south
     - Metal2
     - x 903.84 to 904.80
   * - APB
     - ``pclk``, ``presetn``, ``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``,
       ``prdata[31:0]``, ``pready``, ``pslverr``
     - 83
     - south
     - Metal2
     - x 905.76 to 1,132.32
   * - core clock and reset
     - ``clk`` (x 1,123.68), ``rst_n`` (x 936.48)
     - 2
     - south
     - Metal2
     - x 936.48 to 1,123.68
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - south
     - Metal2
     - x 956.64 to 1,133.28

The south pins of all groups are mixed in one span from x 903.84 to 1,133.28, in the order that the pin placer
chose for release 1.1, so their spans overlap. From release 1.3 the floorplan places every signal pin at its
position of release 1.1 and 1.2, from a table that ``scripts/pin_table.py`` wrote from the routed DEF of release
1.2, and stops if a pin lies outside its edge's span. The LEF gives each pin's rectangle, and the views check
found the same layer and rectangle for all 178 signal pins in the routed DEF.

The floorplan reserves wider spans than the pins use: y 648.42 to 1,071.42 on the west edge, y 917.27 to 1,071.42
on the east edge and x 903.44 to 1,171.12 on the south edge.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - ``clk``
     - 8.4175 ns (118.8 MHz)
     - 50 ns (20 MHz)
     - 250 ps
     - 50 ps
   * - ``pclk``
     - ``pclk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - 50 ns (20 MHz)
     - 600 ps
     - 50 ps

Both clocks are timed with 5% on-chip variation (early 0.95, late 1.05) on cells and wires. Every crossing between
them lies inside the block and passes a synchronizer or a synchronized handshake. Every port with a budget is timed
against one clock, so the top needs no timed relation between them. ``test_mode`` reaches both domains and is
bounded like a reset.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Constraints
   * - ``func``
     - 0
     - 0
     - ``constraints/edelweiss_func.sdc``
   * - ``shift``
     - 1
     - free
     - ``constraints/edelweiss_shift.sdc``

- Sign-off reads ``edelweiss_func.sdc`` with both test controls held at 0 by case analysis. Synthesis and layout
  read it with them free, so that the scan enable tree is timed with the functional paths. ``test_mode`` and the
  ``pclk`` loads of ``scan_en`` are then bounded by one ``pclk`` period from the port.
- ``edelweiss_func.sdc`` takes its port references from the procedure ``at_mean_arrival`` of the sign-off command's
  SDC library, which must be installed to read it.
- ``views/edelweiss_slow.sdc``, ``edelweiss_typical.sdc`` and ``edelweiss_fast.sdc`` hold the functional mode in
  the layout form, one file for each corner, written after routing. Each resolves the reference arrivals into
  ``-reference_pin`` options on two registers, picked at its own corner, so the registers may differ between the
  files.
- No view is written for the shift mode. Its budgets are in ``edelweiss_shift.sdc`` and in the table below.

Port budgets
------------

A budget is the external delay that the chip may use at a port. An input may arrive at most that long after the
clock edge reaches the block's reference register, and the chip needs that long after an output pin before the
next edge there. Minimum external delays are 0. Inputs are assumed to be driven by ``sg13g2_buf_2`` and outputs
to see 20 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget in ``func``
     - Left inside
   * - estimator input
     - ``in_*``, in and out
     - ``clk``
     - 5.47 ns
     - 2.70 ns
   * - output stream
     - ``out_*``, in and out
     - ``clk``
     - 3.8 ns
     - 4.37 ns
   * - field strobes
     - ``fld_start``, ``fld_done``
     - ``clk``
     - 3.4 ns
     - 4.77 ns
   * - APB
     - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - 8 ns
     - 11.4 ns
   * - scan chains 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 4.21 ns (50%)
     -
   * - scan chain 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 10 ns (50%)
     -
   * - scan enable
     - ``scan_en``
     - ``clk``
     - 4.21 ns (50%)
     -

In ``shift`` every data input and output has 40% of the 50 ns period (20 ns) from the reference arrival of its
clock, and ``scan_en`` has the same against each of the two clocks. ``test_mode``, ``rst_n`` and ``presetn`` are
held constant. In ``func``, ``rst_n``,
``presetn`` and ``test_mode`` have no budget. They are bounded as described under Resets and Test.

The reference is the mean clock arrival at the block's registers. The sign-off procedure picks the register whose
arrival lies nearest that mean, leaving out the clock gates. The views check measures its arrival with sta on the
hand-off netlist and each corner's SPEF, under ``edelweiss_func.sdc``. The table holds the arrivals of run
``release-1.3``, with those of release 1.2 in parentheses:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` late
     - ``clk`` early
     - ``pclk`` late
     - ``pclk`` early
   * - slow (1.08 V, 125 C)
     - 1.558 ns (2.728)
     - 1.368 ns (2.410)
     - 1.100 ns (1.098)
     - 0.961 ns (0.957)
   * - typical (1.20 V, 25 C)
     - 0.991 ns (1.699)
     - 0.863 ns (1.493)
     - 0.692 ns (0.695)
     - 0.600 ns (0.601)
   * - fast (1.32 V, -40 C)
     - 0.659 ns (1.134)
     - 0.572 ns (0.993)
     - 0.454 ns (0.465)
     - 0.391 ns (0.400)

The arrivals are counted from the block's clock pins and carry the 5% derate.

In a top whose clocks start at the block's clock pins, the budgets therefore become:

- an input, ``set_input_delay -max`` of budget plus the late arrival and ``-min`` of the early arrival,
- an output, ``set_output_delay -max`` of budget less the late arrival and ``-min`` of minus the early arrival.

For ``in_data`` at the slow corner that is 7.028 ns and 1.368 ns (8.198 and 2.410 ns in release 1.2), and for
``out_data`` 2.242 ns and -1.368 ns (1.072 and -2.410 ns). Where the chip's tree reaches its own registers later or
earlier than the block's pin, the difference moves these figures. A chip register that sees the clock before the
block's reference register costs the block hold margin at its inputs. The block's worst hold slack at the fast
corner, ports included, is +0.089 ns, and +0.091 ns at a port (run ``release-1.3``, against +0.086 ns in release
1.2), on top
of a hold uncertainty of 50 ps.

The APB outputs are decoded in the access phase. The timing model has combinational arcs from ``paddr``, ``psel``
and ``pwrite`` to ``prdata``, from the same inputs and ``penable`` and ``pwdata`` to ``pslverr``, and from
``presetn`` and ``test_mode`` to ``pready``. A path through the block from an APB input to an APB output has
about 20 - 8 - 8 - 0.6 = 3.4 ns. No ``clk`` port has a combinational path.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB domain. Each asserts asynchronously and is released through a
two-stage synchronizer in its own domain, so the logic behind it leaves reset at the second or third edge of its
clock after the reset input rises. No port takes a transfer in that time.

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Ports while in reset
   * - ``rst_n``
     - the core, with the input and its pending ``fld_start``, the row bookkeeping, the pipeline and the output
       FIFO
     - ``in_ready``, ``out_valid`` and ``fld_done`` are 0 from the moment ``rst_n`` falls. A field in progress is
       lost without ``fld_done``. APB transfers go on, and the APB registers keep their values.
   * - ``presetn``
     - the APB domain, with the staging registers and the handshake request, but not the held configuration
     - ``pready`` is 0, so no APB transfer completes. The core keeps its configuration and its field, and the
       streams and strobes go on.

After ``rst_n`` the core reloads its configuration from the APB side and opens no field before it has one, so after
power-up both resets must be released before a field can open. A ``fld_start`` sampled at any ``clk`` edge after
``rst_n`` rises is kept pending. One sampled from the third edge before ``rst_n`` falls to the last edge before it
rises may be kept or lost. The Edelweiss-MVP interface notes, section Resets, give every outcome.

The chip may assert either reset at any time. Inside the block the path from each reset pin is bounded by one
period of the reset's own clock, counted without clock latency: 8.4175 ns for ``rst_n`` and 20 ns for ``presetn``.
Neither has a hold or removal check. At the top the same paths are bounded through the model by the lines under
Timing model notes.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
     - Effect when 1
   * - ``test_mode``
     - 0
     - 1, static
     - bypasses both reset synchronizers and holds every SRAM enable low
   * - ``scan_en``
     - 0
     - 1
     - shift enable of every scan flop, test enable of every clock gate, holds every SRAM enable low

The block has full scan in eight chains. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and no chain mixes
the clocks, so none has a lockup latch.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 and 3
     - ``clk``
     - 482 each
   * - 1, 2, 4, 5 and 6
     - ``clk``
     - 483 each
   * - 7
     - ``pclk``
     - 266

The chains of release 1.3 hold 13 flops more than the 3,632 of release 1.2, the flops that the power recovery adds.
They are stitched again by location, so their order is new as well.

The 3,645 scan flops shift at 20 MHz on both clocks, so ``pclk`` must run during the shift as well as ``clk``. The
tester holds ``rst_n`` and ``presetn`` high for the whole shift, because with ``test_mode`` at 1 the raw resets
reach the flops. Only ``func`` and ``shift`` are constrained. ``shift`` leaves ``scan_en`` free, so the capture
paths with ``test_mode`` at 1 are timed at the shift period too, and so are the paths from ``scan_en`` to the scan
flops, the clock gates and the macro enables, with their hold checks.

``test_mode`` is bounded like a reset, by one ``pclk`` period from the port without clock latency and with no hold
check. In ``func`` layout ``scan_en`` has the 50% budget against ``clk``, and its crossing into the ``pclk`` domain
is bounded inside the block. Sign-off times it in ``shift``, against both clocks at 20 ns, so the top gives it the
shift budget against each clock.

Power grid
----------

The supplies are ``VDD`` and ``VSS``. Every TopMetal1 shape of the grid is a supply pin of the block: 40 straps of
``VDD`` and 41 of ``VSS``, and the two TopMetal1 sides of the core ring of each net. The LEF therefore has 42 pin
shapes for ``VDD`` and 43 for ``VSS``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Direction
     - Width
     - Pitch of one net
     - Position
   * - Metal1
     - cell rails
     - east to west
     - 0.44 um
     - 7.56 um (two rows)
     - on the row boundaries, ``VDD`` and ``VSS`` alternating
   * - Metal5
     - straps, 24 a net
     - east to west
     - 1.2 um
     - 52.92 um (14 rows)
     - ``VSS`` centred at y = 35.31 + 52.92 k (12.63 um above the core's south edge), ``VDD`` 26.46 um above
       each ``VSS`` strap
   * - TopMetal1
     - straps and supply pins, 40 of ``VDD`` and 41 of ``VSS``
     - south to north
     - 4.0 um
     - 50.4 um
     - ``VSS`` centred at x = 32.76 + 50.4 k (12.6 um from the core's west edge), ``VDD`` 25.2 um east of each
       ``VSS`` strap, all from y 6.18 to 1,309.26
   * - Metal5 and TopMetal1
     - core ring
     - around the core
     - 5.0 um
     - 2.0 um between the rings
     - 4.5 um outside the core, ``VDD`` on the outer ring (TopMetal1 sides centred at x 6.16 and 2,068.40,
       ``VSS`` at 13.16 and 2,061.40)

Each Metal5 strap lies midway between two rails, because a strap over a rail would block the rail's via stack to
TopMetal1. The Metal5 straps stop at ``est8`` and ``res4_above``. These two macros are rotated, so their Metal4
supply stripes run east to west, and a macro grid joins them to TopMetal1 by stacked vias. The flow's grid report
counts a via on every supply stripe of all ten macros.

The chip's TopMetal2 grid runs east to west, in the layer's preferred direction, across the TopMetal1 straps, and
connects by TopVia2 to every strap of its own net that it crosses. The block draws nothing on TopMetal2.

The static IR analysis of the block feeds ``VDD`` at 378 points and ``VSS`` at 344
(``signoff/edelweiss.power.toml``). They are the crossings of an assumed chip TopMetal2 grid of 150 um pitch for
each net with the TopMetal1 pin shapes of that net: nine ``VDD`` stripes at y = 75 + 150 k (75 to 1,275) over the
42 ``VDD`` shapes, and eight ``VSS`` stripes at y = 150 k (150 to 1,200) over the 43 ``VSS`` shapes. A chip grid
that is coarser, or that skips straps, gives the block a larger drop than the figure below.

The specification's limit is 3% of 1.2 V (36 mV) of static IR drop on each rail, and the drops of the levels add.
In run ``release-1.3`` the block's own drop from its feed points to the cells was 0.60 mV (0.05% of 1.2 V, 1.7% of
the limit) on the worse rail (0.47 mV in release 1.2), and the block drew 27.91 mW at the typical corner on the
sustained workload (the 640x360 field). The chip's grid, from its supply pads to the feed points, gets the rest of
the 36 mV.

Keep-outs
---------

- TopMetal2 is free over the whole block, for the chip's grid and signals.
- TopMetal1 is an obstruction over the outline from (3.66, 6.18) to (2,070.90, 1,309.26). The block uses it only for
  its supply straps, and the chip connects to them from TopMetal2.
- Metal1 to Metal5 are obstructed over the block. The block's signals route on Metal1 to Metal5 only, and no signal
  wire lies above Metal5.
- The chip's wires reach the signal pins from outside the outline, on the pin's own layer.
- The block has no metal fill. The chip's fill covers it, and the density rules were not checked on the block.

Macros
------

Sizes are the kit's LEF outlines. Positions and orientations are those of the routed DEF. The origin is the
lower-left corner of the placed macro.

.. list-table::
   :header-rows: 1

   * - Instance
     - Kit macro
     - Size (um)
     - Orientation
     - Placed from (um)
     - Placed to (um)
   * - ``est4_0.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - R0
     - (20.16, 1,101.42)
     - (436.80, 1,292.76)
   * - ``est4_1.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - R0
     - (456.80, 1,101.42)
     - (873.44, 1,292.76)
   * - ``res8_even.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - R0
     - (1,201.12, 1,101.42)
     - (1,617.76, 1,292.76)
   * - ``res8_odd.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - R0
     - (1,637.76, 1,101.42)
     - (2,054.40, 1,292.76)
   * - ``est8.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - R90
     - (20.16, 201.78)
     - (211.50, 618.42)
   * - ``res4_above.u_macro``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - R270
     - (1,834.63, 201.78)
     - (2,054.40, 887.27)
   * - ``est16_even.u_macro``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - MX
     - (20.16, 22.68)
     - (436.80, 141.46)
   * - ``est16_odd.u_macro``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - MX
     - (456.80, 22.68)
     - (873.44, 141.46)
   * - ``res16_even.u_macro``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - MX
     - (1,201.12, 22.68)
     - (1,617.76, 141.46)
   * - ``res16_odd.u_macro``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - MX
     - (1,637.76, 22.68)
     - (2,054.40, 141.46)

The ten macros come to 747,204 um2. The 512x64 shape that the kit's current release withdraws is not used. The
row stores behind the macros are described in Edelweiss-MVP memories.

The wrappers tie every macro's BIST port off and leave the macros without a test access of their own:

- ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN`` are 0, and ``A_BIST_ADDR``,
  ``A_BIST_DIN`` and ``A_BIST_BM`` are all zeros. The two-port macro ties its ``B_BIST_*`` inputs the same way.
- ``A_DLY`` (and ``B_DLY``) is 1, and the bit masks ``A_BM`` (and ``B_BM``) are all ones.
- The two-port macro only writes on port A (``A_WEN`` 1, ``A_REN`` 0, ``A_DOUT`` open) and only reads on port B
  (``B_WEN`` 0, ``B_REN`` 1, ``B_DIN`` zeros).
- The memory enables are held low while ``test_mode`` or ``scan_en`` is 1, so a scan shift never writes the arrays.

No port of the block reaches a macro's BIST inputs, so a chip memory BIST cannot test these arrays, and scan tests
the logic around them only.

Hand-off views
--------------

``make views`` writes the views under ``build/edelweiss/views``. The views of release 1.3 are those that
``make signoff`` wrote there in the release run ``release-1.3``, where the views check passed on them. The views of
release 1.2 came from its ECO's database, and its commit accf853 still builds them.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Holds
     - Limits
   * - GDS
     - ``edelweiss.gds``
     - the routed block merged with the kit's cell and SRAM layouts, one top cell ``edelweiss``
     - no metal fill. Sign-off runs DRC without the kit's extra rules and without density rules, with the SRAMs
       as black boxes in DRC and LVS.
   * - LEF abstract
     - ``edelweiss.lef``
     - outline, signal pins with antenna data, supply pins on TopMetal1, obstructions on Metal1 to TopMetal1
     - no ``ORIGIN`` statement, so the origin is the lower-left corner
   * - Liberty, one per corner
     - ``edelweiss_slow.lib``, ``edelweiss_typical.lib``, ``edelweiss_fast.lib``
     - timing model of the functional mode, with the ports' check and delay arcs and the clock tree latency of
       ``clk`` and ``pclk``, and the die area as the cell's ``area``
     - see the timing model notes below. The fast corner pairs the cells' -40 C library with the SRAMs' -55 C one,
       as the kit has them.
   * - netlist
     - ``edelweiss.v``
     - the routed netlist without fill cells, with the scan chains stitched
     - one flat module, with escaped hierarchical instance names such as ``\est8.u_macro``
   * - SPEF, one per corner
     - ``edelweiss_slow.spef``, ``edelweiss_typical.spef``, ``edelweiss_fast.spef``
     - the typical file is extracted with the kit's rules. The slow and fast files are the same extraction with the
       capacitance scaled by 1.12 and 0.88 through its unit.
     - resistance is not scaled, and the kit's rules have one nominal model
   * - SDC, one per corner
     - ``edelweiss_slow.sdc``, ``edelweiss_typical.sdc``, ``edelweiss_fast.sdc``
     - the functional constraints in the layout form, with every budget resolved to a reference register at that
       corner
     - read with the same corner's Liberty. ``set_driving_cell`` gives ``sg13g2_buf_2`` without a library. Each
       file writes the derate without ``-cell_delay``, which in sta also derates check arcs.

Each corner's SDC is written in a session that reads that corner's Liberty alone, as its timing model is. The
driving cell then carries no library name, and the reader binds it to the cell library that it links for the
corner, in a run of one corner or of several. A single SDC that named the slow library stopped sta at the typical
and fast corners, where that library is not read.

``make check-views`` reads the abstract, the routed DEF and the GDS, and times a test top that holds the block as a
model against the routed block at each corner. It holds the top to at most 20 ps more and 30 ps less slack than
the block at every port. At each corner it also holds the model's ``area`` to the die area of the routed DEF within
1 um2, and checks that the corner's SDC names no library that the block's own timing at that corner does not read,
and that it drives every input with the cell that the limits give.

Timing model notes
~~~~~~~~~~~~~~~~~~

The timing model checks ``scan_en`` against ``clk`` only. Its ``pclk`` loads are scan enables that ``scan_en`` alone
drives, and their checks were left out of the model, so the crossing stays bounded inside the block.

The model's delay arcs are written without derate, and its check arcs already include it. The top applies the
block's 5% to the model's cells alone:

.. code-block:: tcl

   set_timing_derate -early -cell_delay 0.95
   set_timing_derate -late -cell_delay 1.05

``rst_n``, ``presetn`` and ``test_mode`` are bounded in the block by ``set_max_delay -ignore_clock_latency`` with no
hold check. The model's check arcs for these ports already subtract the block's clock latency, so a top that
repeats the bound unchanged reads too much slack. Each bound is therefore shortened by the model's largest clock
tree latency of the capturing clock, times the late derate. That latency is the largest value of the
``max_clock_tree_path`` table of the ``clk`` or ``pclk`` pin in the corner's Liberty:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` latency
     - ``pclk`` latency
   * - slow
     - 2.041 ns
     - 1.189 ns
   * - typical
     - 1.324 ns
     - 0.802 ns
   * - fast
     - 0.901 ns
     - 0.561 ns

These are the latencies of releases 1.4 and 1.4.1, whose clock tree is the same. Release 1.3 had 1.900, 1.250 and
0.861 ns for ``clk`` and 1.357, 0.910 and 0.636 ns for ``pclk``, and release 1.2 3.000, 1.920 and 1.310 ns and
1.403, 0.939 and 0.656 ns. A top must take the bounds with the latencies of the release that it integrates.

.. code-block:: tcl

   set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk] \
       [expr {8.4175 - 1.05 * $clk_latency}]
   set_max_delay -ignore_clock_latency -from [get_ports {presetn test_mode}] -to [get_clocks clk] \
       [expr {20.0 - 1.05 * $clk_latency}]
   set_max_delay -ignore_clock_latency -from [get_ports {presetn test_mode}] -to [get_clocks pclk] \
       [expr {20.0 - 1.05 * $pclk_latency}]
   set_false_path -hold -from [get_ports {rst_n presetn test_mode}]

At the slow corner the bounds come to 6.423 ns for ``rst_n``, 18.005 ns for ``presetn`` and ``test_mode`` to
``clk``, and 18.575 ns to ``pclk`` (5.268, 16.850 and 18.527 ns in release 1.2).

The ports' budgets at the top are set from the reference arrivals under Port budgets. They are not the model's
clock latencies.

Known weaknesses of the model:

- Its arcs come from tables over slew and load. In the views check of run ``release-1.3`` the top read 14.8 ps
  less to 8.1 ps more slack than the block at the slow corner, 13.0 ps less to 6.0 ps more at typical and
  8.8 ps less to 4.3 ps more at fast, over 316 port checks at each corner. The check allows 20 ps more and
  30 ps less. The model session times each gate input on its own, as sign-off does. With the layout program's
  default, which takes two inputs carrying one signal as switching together, the APB muxes in front of the staging
  registers gave hold arcs up to 73.6 ps tighter than the block (``pwdata[0]``, slow corner). That was measured on
  the layout of release 1.1 and not measured again.
- Its tables reach the largest clock latency only at an input slew of 2.5 ns on the clock pin, so the shortened
  bounds above err on the safe side too.
