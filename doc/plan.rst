Edelweiss-MVP plan
==================

Edelweiss-MVP cleans the motion vector field of our 1080p frame-rate converter. It takes the estimator's 16x16,
8x8 and 4x4 vector fields (levels L16, L8 and L4), filters the L16 field with a 3x3 vector median, resolves every
L8 block and then every L4 block from its candidates, and sends the resolved L4 field to the frame interpolator.
One resolver does the work of all three levels.

The block is one flat level, ``edelweiss``, on the IHP SG13G2 PDK with ten SRAM macros. The core clock ``clk``
runs at 118.8 MHz (8.4175 ns, four fifths of the 148.5 MHz pixel clock). The APB registers run on ``pclk`` at
50 MHz, asynchronous to the core.

This plan is the specification. The behaviour at the ports and registers is given in the Edelweiss-MVP interface
notes, and the row stores in Edelweiss-MVP memories. The reference model in ``model/`` follows this plan bit for bit.

Data
----

An entry is 32 bits. A resolved block is the whole entry of the candidate that won, so its cost travels with it.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Contents
   * - 31:21
     - ``mvx``
     - horizontal vector, signed quarter-pel, -1024 to 1023
   * - 20:11
     - ``mvy``
     - vertical vector, signed quarter-pel, -512 to 511
   * - 10:0
     - ``cost``
     - match cost, unsigned, 0 to 2047

From release 1.2 the block limits the vector of every block that leaves on ``out_data``, so that the frame
interpolator fetches within a bounded window:

- ``mvx`` is held to -512 to 511 quarter-pel (128 pixels each way).
- ``mvy`` is held to -256 to 255 quarter-pel (64 pixels each way).
- Each component saturates on its own, so a value past a limit becomes that limit. ``out_row_start`` passes
  unchanged, and so does ``cost`` up to release 1.4.

From release 1.4.1 the block also limits the sent ``cost`` to 0 to 1023: a cost above 1023 is sent as 1023, so bit
10 of ``out_data`` is always 0 (section Spare cells and ECOs). Release 1.4.1 was made as a metal-only ECO on the
routed layout of release 1.4. From release 2.0 the cost limit is part of the RTL of both levels, and ``edelweiss``
is laid out again from it.

The limit acts only as a block is loaded into the output register. The resolved rows in the row stores, the
candidates of later blocks and the L8 and L16 results keep the full range of the table above. Release 1.1 sends
every resolved entry with its full range. The limits are fixed values with no register (see the interface notes).
Release 1.2 was made as an ECO on the routed layout of release 1.1. From release 1.3 the limits are part of the
RTL and the block is laid out from it.

The geometry is set in 4x4 blocks: WIDTH (W4) from 16 to 512 blocks a row and HEIGHT (H4) from 8 to 512 rows. The
coarser levels round up, so W8 = ceil(W4/2), H8 = ceil(H4/2), W16 = ceil(W8/2) and H16 = ceil(H8/2).

.. list-table::
   :header-rows: 1

   * - Level
     - Block
     - 640x360 (W x H)
     - 1080p (W x H)
   * - L16
     - 16x16
     - 40 x 23
     - 120 x 68
   * - L8
     - 8x8
     - 80 x 45
     - 240 x 135
   * - L4
     - 4x4
     - 160 x 90
     - 480 x 270

Stream order
------------

The resolver needs the coarse rows below a block before it can resolve it, and the stores hold only a few rows of
each level. The interface therefore fixes the order of the rows. In step t = 0, 1, 2 and so on, the estimator
sends:

- L16 row t,
- L8 rows 2t-4 and 2t-3,
- L4 rows 4t-10 to 4t-7,

leaving out every row that does not exist. Each row goes from column 0 to its last column, and ``in_row_start``
marks column 0. The first entry of a field (L16 row 0, column 0) carries ``in_field_start``. The field's last entry
is L4 row H4-1, column W4-1.

In the same step the resolver filters L16 row t-1 and then resolves the L8 and L4 rows that the input sent. This
is the least skew that the dependencies allow. L8 row 2t-3 needs its parent's lower neighbour in L16 row t-1, and
the median of that row needs the estimates of L16 row t.

For the smallest field (16 x 8) the steps are as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Input rows
     - Resolver rows
   * - 0
     - L16 0
     -
   * - 1
     - L16 1
     - L16 0
   * - 2
     - L8 0, 1 and L4 0, 1
     - L16 1, L8 0, 1 and L4 0, 1
   * - 3
     - L8 2, 3 and L4 2 to 5
     - L8 2, 3 and L4 2 to 5
   * - 4
     - L4 6, 7
     - L4 6, 7

Only the L4 results leave the block, in raster order, with ``out_row_start`` on column 0.

Fields
------

A field opens at the input only through ``fld_start``. One strobe is kept pending until it can open a field, and a
second strobe while one is pending is merged with it. A pending strobe opens a field when the core is out of
reset, the core holds a configuration, the resolver has ended the previous field (its ``fld_done`` has been sent)
and any configuration waiting in the handshake has been loaded. The field runs with the geometry and weights that
the core holds when it opens. Opening takes three cycles after the decision (geometry, row bookkeeping, input), and
a strobe that reaches the pending flag in those cycles is merged too, since the field cannot be closed before its
input is open. The pipeline counts as empty once a field that ended normally has sent its ``fld_done``, and a field
that ends by an order error or a short close sends its ``fld_done`` only when the last op it issued, to any level,
has passed the pipeline. The next field therefore opens at a fixed edge after ``fld_done``.

We follow these rules at the input:

- While no field is open, or while an open field still waits for its first entry, the input accepts and discards
  every entry whose ``in_field_start`` is 0. Leftover entries of an aborted field therefore never reach the next
  one.
- Only an entry that can open a field (``in_field_start`` 1, L16, ``in_row_start`` 1) is held. While no field is
  open, such an entry waits in the skid buffer, and ``in_ready`` falls until a field opens. Any other entry with
  ``in_field_start`` set is discarded, so a malformed first entry costs no later field.
- Within a field, every entry must be exactly the next one of the stream order in level, ``in_row_start`` and
  ``in_field_start``. The data is not checked. Any other entry is an order error. The field closes at the input,
  the sequencer issues no more blocks, the blocks already issued leave the output, and ``fld_done`` follows. The
  offending entry is discarded, except that an entry that can open a field is held for the next field.
- A ``fld_start`` while the open field still expects entries closes that field as short, with the same drain and
  ``fld_done``, and the strobe stays pending for the next field. A ``fld_start`` sampled from the edge before the
  one that takes the last entry onwards is only pending.
- A field that waits for its first entry cannot tell its own first entry from that of a strobe on its way through
  the three strobe flops. It takes an entry that can open a field only after the entry has spent four cycles at the
  head of the input and while no strobe is in those flops. A strobe sampled up to four edges after the entry
  therefore closes the waiting field short, empty, and the entry opens the next field. An older entry belongs to
  the waiting field, so a strobe that closes the field before it could take that entry (in the cycles just after
  the field opens) discards the entry too, and the next field waits for its own. An estimator that sends a
  first entry at most four edges ahead of its strobe thus loses no later field to a strobe that no entries
  follow.
- ``fld_start`` passes through three flops without reset before the pending flag, one stage more than the reset
  synchronizer. A strobe sampled at any edge after ``rst_n`` rises is kept pending. One sampled from the third edge
  before ``rst_n`` falls to the last edge before it rises may be kept or lost.

The output of an aborted field is a prefix of the full field's output.

Candidates
----------

The L16 median takes the 3x3 window of L16 estimates around the block. Positions outside the field are clamped to
the nearest block, and all weights are one.

.. list-table::
   :header-rows: 1

   * - Slot
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Position
     - center
     - N
     - S
     - W
     - E
     - NW
     - NE
     - SW
     - SE

An L8 or L4 block at row r and column c takes its candidates from its own level and from the coarser level P (L16
for L8, L8 for L4). The parameter ``CANDIDATES`` of ``edelweiss`` sets how many of them the resolver weighs, from 7
to 11, and an elaboration check refuses any other value. The block is built with the legal value whose cell count
comes nearest the estimate in trial synthesis of 7, 8 and 9 (see the size under Floorplan).

.. list-table::
   :header-rows: 1

   * - Candidate
     - Source
   * - own estimate
     - estimate (r, c)
   * - parent
     - resolved P (r/2, c/2)
   * - parent above, parent below
     - resolved P (r/2-1, c/2) and (r/2+1, c/2)
   * - parent left, parent right
     - resolved P (r/2, c/2-1) and (r/2, c/2+1)
   * - near vertical
     - parent above if r is even, parent below if r is odd
   * - near horizontal
     - parent left if c is even, parent right if c is odd
   * - above, above left, above right
     - resolved (r-1, c), (r-1, c-1), (r-1, c+1)
   * - second above left, second above right
     - resolved (r-1, c-2), (r-1, c+2)

The near neighbors are the parent's neighbors on the block's own sides, given by its quadrant in the parent. Where
the near neighbor would be clamped onto the parent at the field's edge (parent row 0 for an upper-half block, the
last parent row for a lower-half one, and the same for columns), the far neighbor on that axis takes its place.

The resolver has max(9, ``CANDIDATES``) lanes. The lane number is also the priority.

.. list-table::
   :header-rows: 1

   * - Lane
     - 7
     - 8
     - 9
     - 10, 11
   * - 0
     - own
     - own
     - own
     - own
   * - 1
     - parent
     - parent
     - parent
     - parent
   * - 2
     - near vertical
     - parent above
     - parent above
     - parent above
   * - 3
     - near horizontal
     - parent below
     - parent below
     - parent below
   * - 4
     - above
     - near horizontal
     - parent left
     - parent left
   * - 5
     - above left
     - above
     - parent right
     - parent right
   * - 6
     - above right
     - above left
     - above
     - above
   * - 7
     - masked
     - above right
     - above left
     - above left
   * - 8
     - masked
     - masked
     - above right
     - above right
   * - 9
     -
     -
     -
     - second above left
   * - 10
     -
     -
     -
     - second above right (11 only)

With 8 the far vertical neighbor is the one added back, because the three blocks above already look to both sides
of the block and nothing else looks below it.

Divisions round down. Coordinates outside a level are clamped to its range, and a clamped duplicate still counts as
a candidate of its own (the far-neighbor rule applies only to the near neighbors). Lanes at or past ``CANDIDATES``
are masked in L8 and L4, and on row 0 of L8 and L4 the lanes of the blocks above are masked too (the median
clamps its window), because no resolved row lies above. In the median, lanes 9 and 10 are masked. A masked candidate is never chosen and adds nothing to
the other sums. The own estimate (or the center of the median) is never masked.

The median keeps all nine window positions at every value of ``CANDIDATES``. The window C=W=E=NW=(100,0),
N=S=NE=SW=SE=(0,0) therefore filters to (0,0) at every value. A median of the first seven positions would give
(100,0), and every finer block below would inherit the error.

Resolver arithmetic
-------------------

For lanes i and j, the resolver computes:

- the distance d(i,j) = \|mvx_i - mvx_j\| + \|mvy_i - mvy_j\|, from 0 to 3070,
- the weight w_j, which is 1 for the median and ``WEIGHT[cost_j[10:7]]`` (0 to 63) for L8 and L4,
- the sum S_i of w_j d(i,j) over every unmasked j other than i.

The winner is the unmasked lane with the smallest sum, and equal sums go to the lower lane. Distances are 12 bits
and weighted terms 18 bits (at most 63 x 3070 = 193,410). A sum has at most ten terms, 1,934,100 in all, so 21 bits
hold it and no stage wraps or saturates.

Only the terms among the weighed lanes (below ``CANDIDATES``) are products, ``CANDIDATES`` x (``CANDIDATES`` - 1) of
them: 42 at 7, 56 at 8 and 72 at 9. A lane at or past ``CANDIDATES`` has weight 1 in the median and is masked in L8
and L4, and its own sum counts only in the median, where every weight is 1. The terms that involve such a lane are
therefore distances gated by the mask, with no multiplier.

A block takes two cycles, and until release 1.0 every product had a multiplier of its own that worked in one of
them. The products are now folded over both cycles. Each weighed lane has F = ceil((``CANDIDATES`` - 1) / 2)
multipliers of 12 x 6 bits. In the first cycle after the edge 3 registers they take the lane's products with the
first F other candidates, and the lane adds them and its gated distances into a 21-bit partial sum, registered at
edge 4. In the second cycle a 2:1 select on each multiplier's distance and weight gives it the remaining
``CANDIDATES`` - 1 - F products, and the lane adds them to the partial sum. The full sum is registered at edge 5.
Where ``CANDIDATES`` - 1 is odd (8 and 10), the last multiplier has no product in the second cycle, and its
distance and weight are zero there, so that its first product is not added twice. The select is a copy, one for
each lane, of the valid bit of the edge 3 registers, which is high in exactly the first of the two cycles, because
windows arrive at least two cycles apart (an RTL assertion checks this). The copies keep each select's load to
about 75 inputs at 7. The edge 3 registers hold the distances
and weights through both cycles, since the next window loads them at edge 5 at the earliest.

.. list-table::
   :header-rows: 1

   * - ``CANDIDATES``
     - Lanes
     - Distance units
     - Products
     - Multipliers, 1.0
     - Multipliers, folded
     - Edge 4 register bits, 1.0
     - Edge 4 register bits, folded
   * - 7
     - 9
     - 36
     - 42
     - 42
     - 21
     - 756
     - 147
   * - 8
     - 9
     - 36
     - 56
     - 56
     - 32
     - 1,008
     - 168
   * - 9
     - 9
     - 36
     - 72
     - 72
     - 36
     - 1,296
     - 189

The sums are exact in every order, because no partial or full sum can reach 2^21 (at 7 a lane's sum is at most
6 x 193,410 + 2 x 3,070 = 1,166,600). The fold therefore changes no result, and the model is the same as for 1.0.
Equal sums still go to the lower lane, and the median still has its nine lanes at every value.

We weighed three structures by synthesizing the resolver alone with the flow's script (runs/cell-count.rst): one
carry-save tree for each lane over the partial products of all its terms, with the edge 4 register in carry-save
form; the fold above; and the fold with its partial sum in carry-save form. The carry-save tree alone came out
larger than 1.0 (30,840 cells at 7 against 27,690), because synthesis builds a better multiplier and adder than our
hand-written full-adder tree, and the two registered vectors save fewer cells than the tree costs. The fold with a
binary partial sum, written as products and sums that synthesis maps itself, is the smallest at every value
(19,589 cells at 7, 22,921 at 8) and is the structure we build.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - stream input and row writer
     - ``input_stream``
     - pin registers, skid buffer, field rules, order check, estimate store addresses, input stalls
   * - row fetch
     - ``row_fetch``
     - reads of every store, pin and window registers, bank select, candidate windows, clamping, masks, resolved
       store writes
   * - cost-to-weight table
     - ``weight_table``
     - 16 weights of 6 bits indexed by ``cost[10:7]``, the core's copy of the APB set
   * - resolver
     - ``resolver``
     - distances, weighted terms, sums, minimum search
   * - level sequencer
     - ``level_sequencer``
     - step schedule, row bookkeeping, slot release, issue every second cycle, field state
   * - 4x4 output
     - ``output_stream``
     - output FIFO and register, ``out_row_start``, ``fld_done``
   * - APB registers
     - ``apb_registers``
     - staging registers, held set, handshake, status and count crossings
   * - wrappers
     - ``sram_1p_512x32``, ``sram_1p_256x32``, ``sram_2p_512x32``, ``clock_gate``, ``reset_sync``, ``sync_2ff``,
       ``sync_2ff_noreset``
     - kit macros, clock gates and synchronizers

Pipeline
--------

A block's candidates are read over two cycles. The 7-cycle bound counts from the clock edge that reads its last
candidate out of a macro (edge 0) to the edge at which its vector transfers at the output (edge 7), with
``out_ready`` high.

.. list-table::
   :header-rows: 1

   * - Edge
     - Logic before the edge
     - Registers loaded at the edge (bits at ``CANDIDATES`` = 7)
   * - 0
     - read address
     - the macro's address register
   * - 1
     - none
     - the pin register at the macro (32)
   * - 2
     - bank select
     - the read's window register (32 each, nine lanes with presence bits, level and tag)
   * - 3
     - 36 distance units, weight lookup from each candidate's cost
     - distances (36 x 12), weights (7 x 6), entries (9 x 32), presence (9), tag, valid, the median flag, and
       one select copy for each weighed lane; the median-only lanes' distances and entries load only for a
       median window (M7)
   * - 4
     - first cycle of the fold: F products per weighed lane and its gated distances
     - partial sums (7 x 21), valid
   * - 5
     - second cycle of the fold: the other products added to the partial sum, and the sums of eight distances of
       the median-only lanes
     - sums (7 x 21, and 15 bits each for lanes 7 and 8, which load only for a median window), entries (9 x 32),
       presence (9), tag, valid
   * - 6
     - all-pairs compare (36 comparators of 21 bits), one-hot pick
     - the output register or FIFO (32 and the row marker), and the resolved store's write register
   * - 7
     - none
     - the vector leaves the output register (the transfer, with ``out_ready`` high)

The fold keeps every edge where it was in 1.0. The terms and the sums, which had a stage each, now share both
stages, so the bound stays at seven cycles and the rate at one block every two cycles.

We keep these rules:

- Each read moves from its pin register to its own window register on the next edge. A macro read twice in one
  block time (est16 during the median, res16 and res8 for a parent column) would otherwise lose the first read.
- The pipeline never stalls. The sequencer issues a block every second cycle at most, and only when the output
  FIFO (8 entries) has room for every block in flight. The order of blocks never changes.
- The pipeline drains at every row change, because the next row's window reads the row that the last blocks are
  still writing. Window loading may overlap the drain only on banks that the drain does not write. A drain costs up
  to eight cycles.
- An RTL assertion checks the bound for every L4 block issued while ``out_ready`` is high, and another one checks
  that no single-port macro is read and written in one cycle.

Rate
----

The resolver takes one block every two cycles, and the input takes one entry a cycle.

.. list-table::
   :header-rows: 1

   * - Field
     - Blocks (L16 + L8 + L4)
     - Cycles at one block every two
     - Bound
     - Spare
   * - 640x360
     - 920 + 3,600 + 14,400 = 18,920
     - 37,840
     - 40,000
     - 2,160
   * - 1080p
     - 8,160 + 32,400 + 129,600 = 170,160
     - 340,320
     - 360,000
     - 19,680

The 1080p bound fits both fields of a 60 Hz frame. The 640x360 bound is that bound pro rata (360,000 x 18,920 /
170,160 = 40,028), rounded down. The figure ``field_cycles`` measures this bound on the sustained workload (see the
Edelweiss-MVP interface notes, section Figures). It is 38,839 cycles at 640x360, 999 more than the blocks take,
for the drains at 158 row changes and the start-up waits together, and it leaves 1,161 cycles under the bound. The
drains alone could take up to 1,264 cycles, eight at each row change, but each one overlaps the next row's window
loading on the banks that it does not write.

Memories
--------

Each of the ten macros holds one block in a 32-bit word. The stores that are read for several rows in one block
time are split into even and odd row banks. The stream rules keep every single-port macro to one user at a time, so
no store needs an arbiter. The input stalls while the resolver reads est16 (during the median) or est8 (during the
L8 rows), and est4 is split by macro so the input always writes the one not being read. The macros come to
747,204 um2. Edelweiss-MVP memories gives the shapes, banking and areas.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in func
     - Period in shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - ``clk``
     - 8.4175 ns
     - 50 ns
     - 250 ps
     - 50 ps
   * - ``pclk``
     - ``pclk``
     - 20 ns
     - 50 ns
     - 600 ps
     - 50 ps

Three things cross between the domains:

- the configuration, through a request and acknowledge handshake with two-stage synchronizers,
- the status bits, each through a two-stage synchronizer,
- the field count, through a toggle handshake that holds the value stable in a flop while the toggle is in flight.

Every crossing starts at a flop. The crossings are bounded by ``set_max_delay -ignore_clock_latency`` of one
``clk`` period or less, with ``set_false_path -hold``, and never by clock groups.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB domain. Each asserts asynchronously and is released through a
two-stage synchronizer (``reset_sync``) in its own domain. In test mode the synchronizers are bypassed.

- A core reset loses the field in progress and empties the FIFO and pipeline. The APB registers keep their values.
  After the release the core asks for a configuration through the handshake, and it opens no field before it has
  one.
- An APB reset holds ``pready`` low until its synchronizer releases, so no transfer completes against registers
  still in reset. The core keeps its copies and goes on with its field.
- No port takes a transfer while the logic behind it is in reset.

The Edelweiss-MVP interface notes give the outcome of each reset alone at every port.

Configuration
-------------

Software writes the geometry and weights into staging registers and makes them effective by a commit. The commit
copies the staging registers into a held set and raises a request, which the core synchronizes. The core loads its
copies (``cfg_width``, ``cfg_height`` and the weight table) from the held set on the first cycle in which it sees
the request, has not yet acknowledged, and runs no field. It then raises its acknowledge. The APB side drops the
request when it sees the acknowledge, and the core drops the acknowledge when it sees the request low.

These rules keep the core from loading a torn or default set:

- The held set has no reset. It is written only while the request and the synchronized acknowledge are both low,
  either by a commit or by the core's request for a configuration after a core reset. In the second case it takes
  the staging registers as they are.
- ``presetn`` clears the request, but the held set stays as it was, so the core can only load a stable set. The
  acknowledge synchronizer on the APB side has no reset, so it never shows 0 while the core still acknowledges.
- A commit while the handshake is busy ends with ``pslverr`` and changes nothing. ``pready`` is never held low to
  wait for the core. It is low only while the APB domain is in reset.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 8.4175 ns, ``pclk`` 20 ns
   * - ``shift``
     - free
     - 1
     - both 50 ns (20 MHz)

The ``shift`` constraints leave ``scan_en`` free, because it falls for every capture. The shift paths, the capture
paths and the paths from ``scan_en`` itself are timed at the shift period, ``scan_en`` against both clocks with its
hold check.

We use full scan with eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. Chains 0 to 6 hold the ``clk`` flops,
balanced, and chain 7 holds the ``pclk`` flops, so no chain needs a lockup latch. The flops are swapped to scan
flops after the floorplan and stitched by location after global placement. No chain ends on the first stage of a
synchronizer. In the RTL, ``scan_in`` is unread and ``scan_out`` is tied to 0, and the flow connects both.

- ``test_mode`` bypasses the reset synchronizers and holds every macro enable low.
- ``scan_en`` is the test enable of every clock gate and also holds the macro enables low.
- Clock gates are the kit's ``sg13g2_slgcp_1`` behind ``clock_gate``: one for each resolver stage, window lane,
  skid slot, FIFO entry, the output register and each APB register group, and from release 1.3 those of the
  power recovery below (54 in all at seven and eight candidates; from nine up the resolver has no median-only
  lanes and M7 adds no gate).

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - External delay
     - Left inside
   * - estimator input
     - ``in_data``, ``in_level``, ``in_row_start``, ``in_field_start``, ``in_valid``, ``in_ready``
     - west
     - 5.47 ns (65%) in and out
     - 2.70 ns
   * - output stream
     - ``out_data``, ``out_row_start``, ``out_valid``, ``out_ready``
     - east
     - 3.8 ns
     - 4.37 ns
   * - field strobes
     - ``fld_start``, ``fld_done``
     - south
     - 3.4 ns
     - 4.77 ns
   * - APB
     - ``pclk``, ``presetn``, ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``prdata``, ``pready``,
       ``pslverr``
     - south
     - 8 ns
     - 11.4 ns
   * - clock and reset
     - ``clk``, ``rst_n``
     - south
     -
     -
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - 50% of the period in func (``scan_en`` in layout, held at 0 in sign-off), 40% in shift, ``scan_en`` against
       both clocks
     -

The inside figure is the period less the external delay and the setup uncertainty, for example
8.4175 - 5.47 - 0.25 = 2.70 ns on the input side and 20 - 8 - 0.6 = 11.4 ns for APB. Inputs are driven by
``sg13g2_buf_2`` and outputs see 20 fF.

The estimator's last cost compare drives our input without a register. Every ``in_`` input therefore goes straight
into a flop beside the west pins, ``in_ready`` comes straight from a flop, and a two-entry skid buffer takes what
arrives after ``in_ready`` falls. ``out_data``, ``out_row_start``, ``out_valid`` and ``fld_done`` come from flops.
``out_ready`` is the exception. It drives the output register's load and the FIFO pop through a few gates, because
a registered ``out_ready`` would lose a vector when a stall starts and repeat one when it ends.

Timing budget inside
--------------------

At the slow corner (1.08 V, 125 C) a macro's clock-to-output is about 6.5 ns for the 1P 512x32, 6.7 ns for the 2P
512x32 and 5.2 ns for the 1P 256x32. After 250 ps of uncertainty and a 5% late derate, that leaves 1.34 ns,
1.13 ns and 2.71 ns for the wire and the setup of the pin register. The pin register of a 512-word macro
therefore sits within about 100 um of the macro's pins. The clock tree may give the macros a planned early arrival
of up to 0.4 ns, because their input paths start at flops and have slack. The macros' input hold is 0.85 to 1.0 ns
at the slow corner, so we expect hold repair on their inputs and keep 0.1 ns of hold margin there.

A resolver stage gets at most 6.5 ns of logic at the slow corner. With 0.41 ns clock-to-output, 6.5 ns derated to
6.83 ns, 0.39 ns setup and 0.25 ns uncertainty, a stage takes 7.88 ns of the 8.4175 ns period. The remaining
0.54 ns covers skew between neighbouring stages, which sit behind different clock gates.

The folded stages are the longest in the resolver. Each runs from the edge 3 registers (or the partial sum)
through the 2:1 select, a 12 x 6 multiplier and a sum of four or five operands into a 21-bit adder at 7. The
selects drive about 525 inputs at 7 (seven lanes, three multipliers of 18 select bits and a 21-bit select of the
partial sum), so each lane has its own copy of the select register (design review F1). On the refrozen layout the
folded stages meet with +0.59 ns after routing at the slow corner, and the block's worst path lies in the distance
stage (+0.45 ns), both in the flow's own timing (runs/rtl-freeze.rst).

Floorplan
---------

The core is a rectangle of 1.6:1 (width to height) at 50% utilization, counting cells and macros. About 31,000
cells come to about 645,000 um2 after scan, the clock tree and repair. With 747,204 um2 of macros, the core area is
(747,204 + 645,000) / 0.50 = 2,784,408 um2, or 2,110.7 x 1,319.2 um, and the flow starts from a core of
2,110 x 1,320 um. The outline is frozen at RTL freeze as (macro area + standard-cell area of the first routed run)
/ 0.50. Sizing it from the synthesized area alone would end near 57%, because scan flops, the tree and repair add
15 to 20% to the cells.

Release 1.0 came out larger than estimated. With seven candidates it synthesized to 36,967 cells, 27,690 of
them in the resolver, and the first routed run had 44,160 cells of 658,266 um2. Its outline was (747,204 +
658,266) / 0.50 = 2,810,940 um2, a core of 2,120.64 x 1,326.78 um and a die of 2,160.96 x 1,372.14 um.

Folding the products (section Resolver arithmetic) takes the block to 29,250 cells at 7, 33,118 at 8 and 34,750
at 9 (trial synthesis, runs/cell-count.rst, counted with the ten macros). Seven comes nearest the estimate, 1,750
cells below it against 2,118 above it at 8, and stays the built value. The planned size is about 29,000 cells
after synthesis, 6% under the estimate, because the fold leaves 21 multipliers at 7 while the 36 distance units,
36 comparators and nine window registers stay. The outline is refrozen for it at RTL freeze (runs/rtl-freeze.rst).

.. list-table::
   :header-rows: 1

   * - Place
     - Macros, west to east or south to north
     - Pins face
   * - north row, flush with the top edge
     - ``est4_0``, ``est4_1``, ``res8_even``, ``res8_odd``
     - south
   * - south row, flush with the bottom edge
     - ``est16_even``, ``est16_odd`` at the west end, ``res16_even``, ``res16_odd`` toward the east
     - north
   * - west edge, between the rows
     - ``est8``, beside ``input_stream``
     - east
   * - east edge, between the rows
     - ``res4_above``, beside ``output_stream``
     - west

Estimate stores lie toward the west, where the input writes them, and resolved stores toward the east, where the
resolver writes them. The resolver fills the middle, between the rows' pin edges. No macro is stacked on another,
and no signal crosses a channel between macros.

- A keep-out of 20 um lies along each macro's pin edge and 10 um around the rest of it.
- Each row holds 4 x 416.64 = 1,666.56 um of macro and 80 um of keep-outs. The south row also leaves the free span
  between its pairs for the APB, strobe, clock, reset and test pins (about 105). The rows fit any core wider than
  about 1,900 um.
- Between the rows lie 1,270.08 - 191.34 - 118.78 - 40 = 919.96 um on the frozen core, which hold ``res4_above``
  standing 685.49 um tall. The two rotated macros stand 20 um plus a lift of 40.32 um (96 tracks) above the south row,
  so that the ends of the south row's pin edges that they cover keep a band of rows for the cells at those pins.
- The input pins use the west edge beside ``est8``, and the output pins the east edge beside ``res4_above``.
  From release 1.3 every signal pin keeps the position that it had in releases 1.1 and 1.2, from a table written
  from the routed DEF of release 1.2, so that a new layout from RTL leaves the chip's wiring to the block as it is.
- Signals route on Metal1 to Metal5.

The floorplan script finds the macros by their instance names and places them from the core size, so it follows
the frozen outline without edits.

The floorplan check in CI holds the placed layout to a utilization of 48.0% to 50.0%, counting cells and macros
over the core as above:

- The outline is frozen so that the routed layout fills 50%. Rounding the core to whole sites and rows, and the
  difference in repair between the provisional and the frozen run, move the routed figure by a few tenths (49.9% in
  release 1.0, 50.2% on the refrozen outline).
- Placement lacks the clock tree and the repairs after it. They add 1.2 to 1.4 points (48.7% placed and 49.9%
  routed in release 1.0, 48.8% and 50.2% on the refrozen outline), so an outline sized for 50% reads about 48.6%
  to 48.8% after placement.
- The lower bound lies about 0.7 points under that, which is about 3% of the cell area, room for logic that
  changes after the freeze. The upper bound lies 1.2 points over it.

On release 1.0's placed layout, an outline 3% too large in area read 47.4% and one 3% too small read 50.2%. Both
failed.

Power
-----

The supplies are ``VDD`` and ``VSS``. Metal1 carries the cell rails. Metal5 straps run east to west across the core
and over the north and south rows, where they cross the macros' upright Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``). TopMetal1 straps run north to south and carry the block's supply pins. TopMetal2 is left
to the chip.

``est8`` and ``res4_above`` are rotated, so their Metal4 supply stripes run east to west, parallel to Metal5, and
Metal5 straps would land on only a few of them. Each of the two gets a macro grid that joins the TopMetal1 straps
to its Metal4 stripes by stacked vias, with a pitch that crosses every stripe.

Static IR drop is held to 3% of 1.2 V (36 mV) on each rail. The feed points sit where a chip TopMetal2 grid of
150 um pitch would cross the TopMetal1 straps, not along whole straps. The 3% is the block's share, from its feed
points down to the cells, and the chip's grid above them carries its own share.

Power recovery
~~~~~~~~~~~~~~

From release 1.3 the block must draw at most 34.2 mW, 10% under release 1.2, on the sustained workload at the
typical corner, as sign-off computes it (the 640x360 field with ``in_valid`` and ``out_ready`` high). The 1.2
function laid out from RTL draws 38.05 mW, of which 11.6 mW is in the macros, 8.4 mW in the clock network,
11.8 mW in the flops and 6.3 mW in the other logic (run ``power-baseline-1.3``). The function, the rate, the
7-cycle bound, the ports, the registers, the reset behavior and the outline stay as they are.

A scan flop that is clocked and holds its value costs about 5.1 uW at 118.8 MHz (the weight table's 96 flops draw
0.49 mW with no data change), and its leaf of the clock tree about 1 uW more. In release 1.2, 1,229 ``clk`` flops
see every clock edge, although most of them load once a block, once a row or once a field. A macro read costs
26 to 36 pJ and a write 33 to 42 pJ. We take these measures:

.. list-table::
   :header-rows: 1

   * - Measure
     - Expected saving
     - Cost
     - Test
   * - M1. Each macro read port's pin register behind its own clock gate, enabled by the port's read request
       one edge later (10 ports, 320 flops at 3.5% to 37% duty)
     - 1.4 mW in flops, 0.2 mW in the tree
     - 10 clock gates and 10 flops, no logic on the macro output path
     - locked bench; power check (a pin gate opens exactly once for each read of its port)
   * - M2. Clock gates on the registers that load once a row, a field or a block (table below, about 630 flops)
     - about 2.4 mW
     - 16 clock gates and 2 flops; each enable is the register's own load condition, a flop or a few gates from
       flops
     - locked bench; power check (each gate's enabled cycles within the bound of its load rule)
   * - M3. With seven candidates an L8 or L4 block weighs only the near vertical neighbor of its parent, or the
       far one where the near one is clamped, so the other coarse row is not read (res8 during L4, res16 during
       L8). The median and eight or more candidates read all three rows
     - 0.8 mW in res8, 0.1 mW in res16
     - a few gates on the read requests
     - locked bench (the edge and v3 cases hold the clamped rows); power check (reads of every port exact)
   * - M7. The registers of the lanes that only the median weighs (lanes 7 and 8 at seven candidates: the 15
       distances that involve them, their entries at edges 3 and 5 and their median sums, about 340 flops) load
       only for a median window, behind two gates enabled by ``window_median`` with the stage valid. At L8 and L4
       these lanes are masked, the weighed lanes' sums mask their distances by the lane's present bit, and the
       minimum search skips them, so their stale values are never used
     - about 0.9 mW (run ``power-baseline-1.3``: lanes 7 and 8 draw 1.1 mW at L8 and L4)
     - 2 clock gates and 1 flop
     - locked bench and resolver unit test at every legal value (a gate that stays shut fails both); power check
       (the gates open at most once per L16 block)
   * - M5. Clock tree: the tree builder places its own buffers instead of one every 151 um (40 rows), and the
       leaves aim at 140 ps of slew at the slow corner instead of the libraries' 92 ps. On the baseline
       placement 21 levels and 908 buffers became 8 levels and about 600, and the insertion delay fell from 2.5
       to 1.4 ns. Routed and signed off alone, it took the clock network from 8.4 to 5.0 mW
     - 3.4 mW
     - about 350 buffers fewer; routed clock skew 198 ps
     - sign-off clocks (slew at the registers, port skew) and slack at both corners

Two more measures were measured and not taken:

- M4. The read enable of a single-port macro, and the write and read enables of the two-port macro, would follow
  the memory enable, since the kit's model charges 0.3 to 0.5 pJ for every idle cycle with one of them high (about
  0.3 mW in all). Sign-off's power takes the enable pins' duties as independent when it weighs the model's
  access states, so with the read enable derived from the memory enable it counted about a third of the reads,
  and gave 3.75 mW for the macros where the accesses come to about 10 mW. A figure that far from the accesses
  would not show the design's power, so the wrappers keep the read enable as the inverse of the write enable, as in
  release 1.2.
- M6. Hold repair with sign-off's timing of each gate input on its own removed 6 to 12 of the 1,148 hold
  buffers (well under 0.01 mW), because most hold buffers pad scan and data inputs that sign-off also finds
  short. Sizing down every path with slack after the tree (0.4 ns kept) saved 0.1 mW for 0.3 ns of setup slack.

The clock gates of M1, M2 and M7, all ``clock_gate`` with ``scan_en`` as the test enable:

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
   * - ``u_row_fetch.g_short_pin[i]``, ``g_long_pin[i]``, ``u_above_pin_gate``
     - the pin register of each read port, 32 flops each
     - that port's read request, one edge later
   * - ``u_row_fetch.u_row_gate``
     - the row parameters
     - ``row_load``
   * - ``u_row_fetch.u_column_gate``
     - ``column``, ``lead``, ``parent_lead``
     - ``row_load`` or a block end
   * - ``u_row_fetch.u_status_gate``
     - ``window_present``, ``window_median``, ``window_tag``
     - a block end at the window load
   * - ``u_row_fetch.u_result_gate``
     - the resolved-store write address and data
     - ``pick_valid``
   * - ``u_input_stream.u_write_gate``
     - the column counters and the write address and data
     - a write, or a row's job being taken
   * - ``u_input_stream.u_count_gate``
     - the written-row counts
     - a field beginning or a row written
   * - ``u_input_stream.u_order``, ``u_level_sequencer.u_order`` (``u_walk_gate``)
     - the row walker and its job queue
     - a restart, room in the queue, an advance, or a walk step in the cycle before
   * - ``u_level_sequencer.u_row_gate``
     - the row registers
     - the row state idle with a job waiting
   * - ``u_level_sequencer.u_block_gate``
     - ``blocks_left``
     - a row running in a cycle without an issue
   * - ``u_level_sequencer.u_bank_gate``
     - the bank timers and free flags
     - an L16 or L8 row running, or a timer running
   * - ``u_level_sequencer.u_release_gate``
     - the released-row counts
     - a field beginning or a row released
   * - ``u_weight_table.u_table_gate``
     - the weight table
     - a configuration load
   * - ``u_apb_registers.u_config_gate``
     - the core copies of the width and height
     - a configuration load
   * - ``u_apb_registers.u_counter_gate``, ``u_count_hold_gate``
     - the field counter and its held copy
     - ``fld_done``, and a turn of the count handshake
   * - ``u_resolver.g_median_clocks.u_median_distance_gate``
     - the median lanes' distances and entries at edge 3
     - a window that is a median
   * - ``u_resolver.g_median_clocks.u_median_sum_gate``
     - the median lanes' entries at edge 5 and their sums
     - the term stage valid with a median window

Every gate of M2 is also open while the synchronized core reset is low, so that its registers take their reset
values even where the reset is low from the first cycle. The write and valid flags (``store_write``,
``result_write``, ``window_valid``) stay on the free clock, because they must return to 0 in the cycle after a
load. In shift every flop is clocked, and in capture the functional enables decide, so the enable logic is
tested too. ``test_mode`` and ``scan_en`` still hold every macro enable low. Each enable is timed at the slow
corner against the gate's clock, which arrives before its flops' clock. The input's pin register is not gated,
because its enable would be ``in_valid``, a port with 2.70 ns left. The control pipelines of the fetch, the
pipeline timer and the read address registers change in most cycles and are not gated either.

Release 1.3's figures by class, measure by measure, are in run ``power-1.3``. M7 gates the median lanes'
registers, not their window registers: the window register of lane 8 cannot be held at L8 and L4, since it
carries the parent's right neighbor into lanes 1 and 3. Their distance units still switch with the weighed lane
of each pair; isolating their inputs would take about 330 AND gates on the distance path, and was not done.

Spare cells and ECOs
--------------------

From release 1.4 the base layers (wells, active, poly, implants and contacts) carry spare cells, so that a fix
found after the base masks are made can be done in the metal and via layers alone. Release 1.4 is the layout of
release 1.3 with the spares added: the function, the ports, the pin positions, the outline, the macros and the
power grid stay. Release 1.4.1 is the first such fix.

Likely fixes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Logic
     - Where it lies (placed centroid of its named registers, release 1.3)
     - A likely fix and what it needs
   * - Output register's D logic (``u_output_stream.out_data``, 32 flops)
     - east, beside ``res4_above`` and the output pins (about 1,620, 947 um; the cost bits about 1,550, 925 um)
     - a limit or a field of the sent entry changed: one two-input gate a bit (10 to 12 gates), a tie for a bit
       that becomes constant, a buffer where one net then drives more than eight pins
   * - APB decode and ``STATUS`` (``u_apb_registers``)
     - south, above the APB pins between the south row's pairs (about 880, 215 um)
     - an address decoded wrongly or a status bit added: a compare of a few address bits (NAND, NOR, XOR/XNOR),
       an AND-OR (AOI, OAI) or a 2:1 mux into the read data, a flop with reset for a sticky bit
   * - Level sequencer counters and state (``u_level_sequencer``)
     - middle west (about 650, 435 um)
     - a count's end value or a state condition: a compare of a few bits (XOR/XNOR, NAND/NOR), an AND-OR on the
       next state, a flop
   * - Resolver's final compare and select (from ``u_resolver.sum`` to ``u_row_fetch.result_data``)
     - middle (about 1,150, 690 um)
     - a tie-break or a masked lane: an XOR, an AND-OR and a 2:1 mux on a few bits
   * - Row fetch address logic (``u_row_fetch`` read and write addresses)
     - middle (about 1,000, 670 um)
     - an off-by-one or a clamp: a few XOR/XNOR and NAND/NOR gates, a 2:1 mux
   * - Clock-gate enables (54 ``clock_gate`` instances over all units)
     - everywhere
     - an enable widened or narrowed: an OR or AND (or NAND/NOR with an inverter) on the enable

A fix of a few register bits or a compare takes about 4 to 12 two-input gates, an AOI or OAI or a mux or two, an
inverter or two, and a buffer where a net gains loads; a new state bit takes a flop with reset. Each spare input
is tied, and IHP's fanout limit of 8 holds on tie nets too, so every eight tied inputs need a tie cell.

Groups and mix
~~~~~~~~~~~~~~

Spares stand in groups of three kinds:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells of the kit (``sg13g2_``)
     - Logic cells
     - Tie cells
   * - grid group
     - ``inv_1``, ``buf_1``, ``buf_4``, ``nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``, ``xor2_1``, ``xnor2_1``,
       ``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``dfrbp_1``, one each
     - 13 (27 inputs)
     - 4 ``tielo`` for the inputs, 1 ``tiehi`` free
   * - unit group
     - twice the grid group
     - 26 (54 inputs)
     - 7 ``tielo`` for the inputs, 1 ``tiehi`` free
   * - output group
     - ``inv_1`` x2, ``buf_1``, ``buf_4`` x2, ``nand2_1`` x3, ``nor2_1`` x3, ``and2_1`` x2, ``or2_1`` x6,
       ``xor2_1``, ``xnor2_1``, ``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``dfrbp_1``
     - 25 (49 inputs)
     - 7 ``tielo`` for the inputs, 1 ``tiehi`` free

The grid covers the core with 5 x 4 windows of 406.85 x 317.52 um, one grid group a window. Every window has free
rows (the macros stand along the edges), so every window holds its group. Beside the likely fixes stand four unit
groups (APB, level sequencer, resolver select, row fetch address) and two output groups at the output register,
one at the cost bits (``out_data`` 10:0) and one at the whole register.
The two output groups hold 12 ``or2_1``, enough for the cost limit of release 1.4.1 below (10 gates, a tie and a
buffer) and for one more fix of that size from the NAND, NOR, AND and inverters beside them. The clock-gate enables
are served by the grid and the unit groups; the spare report gives each gate's distance to the nearest free AND
and OR.

.. list-table::
   :header-rows: 1

   * - Groups
     - Logic cells
     - Tie cells
     - Cells
   * - 20 grid
     - 260
     - 100
     - 360
   * - 4 unit
     - 104
     - 32
     - 136
   * - 2 output
     - 50
     - 16
     - 66
   * - all
     - 414
     - 148
     - 562, 1.9% of the 28,990 synthesized cells of release 1.3

The spares' cell area is 6,615 um2, 0.26 points of utilization; their leakage is a few nanowatts, and they do
not switch.

Placement and ties
~~~~~~~~~~~~~~~~~~

- The spare script runs in the placement stage after global placement and the scan chains, and after the tie
  repair, so that neither the chains nor the tie repair take spares. It creates every group from the tables above,
  with no per-cell coordinates: a grid group at its window's centre, a unit or output group at the centroid of its
  logic's named registers after global placement (found by a pattern on the register names). Where that point is
  under a macro or in a keep-out, the group moves to the nearest free point of its window. The cells of a group stand in rows of six around the point, and
  the detailed placement that legalizes the design legalizes them with the rest.
- Names: ``spare_G_KIND_N`` for a cell of group G (``grid_C_R``, ``apb``, ``sequencer``, ``select``,
  ``address``, ``output_0``, ``output_1``), and ``spare_G_tie_N`` for the nets of the input ties.
- Every spare input is tied low; each input tie cell drives at most eight of them. A spare flop has its clock,
  its reset and its data tied low, so it stays in reset and holds 0. Outputs are open.
- Combinational spares and all tie cells of the groups, and their tie nets, are ``dont_touch``, so that design
  repair, timing repair and hold repair leave them alone. Spare flops are not, since the tree builder stops on a
  ``dont_touch`` flop; their clock pin is on a tie net, so the tree never takes them, and they are plain
  ``dfrbp_1``, not scan flops, so they are in no chain. A fix that uses a spare flop connects its clock to a leaf
  net of the tree in metal, so that ECO's frozen clock tree lists that flop as an exception with its reason, and
  the flop stays out of the chains.
- The layout program's timer lists a register whose clock pin is tied as one with no clock. Sign-off's
  constraint check takes the tied clock pins as constant and passes them, in its early run on the placed layout
  and in its full runs. The placement stage accepts exactly the tied spare flops in its own setup check, and our
  constraint check (``make check-constraints``) runs the timer's setup check in both modes on the placed and the
  routed layout and fails on any register clock pin without a clock that is not a tied spare flop's.
- The floorplan check counts the groups by window and region (kinds and counts of the tables), and fails on a
  spare under a macro or in a keep-out, a spare in a scan chain, a spare flop on the clock, or an input that is
  not tied. Its full-scan item takes the spare flops, and only those, as plain flops.

How the checks treat them:

- Sign-off's equivalence and RTL comparison: spare outputs drive nothing, and a spare flop's next state is its
  constant reset value, so no compared point changes.
- The register-point proof exposes the reference's registers and their netlist copies; spares are none of them
  and feed none of them.
- The scan shift script counts scan flops; spares are plain flops, and the floorplan check shows that none is on
  a chain.
- The power check counts macro accesses and clock-gate duty; spares add neither. Sign-off's power counts their
  leakage.

ECO of release 1.4.1: the cost limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4.1 sends ``cost`` (10:0) limited to 1023, as the interface notes give it; bit 10 is then always 0.
This section records the ECO as it was made. From release 2.0 the limit is in the RTL, at the output register's D
input, and the ECO's patch, edit script and configuration are no longer part of the main branch (commit 0be67db
rebuilds release 1.4.1).
Only the copy loaded into the output register is limited. The netlist of release 1.4 gives each output register
bit's D pin from the next entry's bit; the change is

- bit i of 0 to 9: D = next[i] OR next[10], one spare ``or2_1`` a bit;
- bit 10: D = 0, from the nearest spare tie net with fewer than eight loads (the inputs of the used OR gates leave
  room on theirs);
- next[10] then drives ten OR inputs. Its driver is a small AOI of the frozen netlist, so it drives two spare
  ``buf_4``, and each buffer drives five OR gates.

The edit script reads release 1.4's routed database, finds the output register's flops by register name and
the next-entry nets at their D pins, and takes for each needed kind the nearest free spare (all inputs on its
group's tie nets, output open). It disconnects only pins, connects spare pins to the nets above, destroys the
wires of the touched nets, and routes them again incrementally; no cell is added, removed, moved or resized, and
filler and decap cells stay. The script runs no design, timing or antenna repair of the flow, since those add,
resize or move cells. The router cures antennas by metal bridges alone, and the script fails on any cell change,
routing violation or antenna violation left.

Estimate: 12 spares used (10 ``or2_1``, two ``buf_4``); nets touched: 10 next[i], next[10], 10 new OR outputs, two
buffer outputs and the input tie nets of the used spares (about 5), about 28; with the router's disturbance of
neighbours (59 nets rerouted for 46 touched in release 1.2), about 40 nets rerouted. The sign-off goal is at most
twice that, 80. The cost bits' D paths (from ``u_resolver.sum`` through the minimum search and the FIFO or pick
mux) have +1.14 to +1.58 ns of routed setup slack in release 1.3. The buffer and the OR stage with up to 120 um
of wire cost about 0.6 to 0.8 ns of it at the slow corner, so about +0.4 ns should remain. ``out_data`` stays
driven from its flops, so its port budget does not change.

Verification
------------

The reference model computes the resolved L4 field of any legal geometry, weights and candidate count, in the
stream and resolution order above. Its case generator writes the test cases in ``tests/cases/``, and the
self-checking top-level testbench drives them through the block and compares the output stream bit for bit. The
sustained workload run measures ``field_cycles`` and gives the activity for power.

The model's own arithmetic checks (``python3 model/test_model.py``) and the comparison of the committed cases with
a fresh generation (``python3 model/generate_cases.py --check``) have been run and pass.

UHD derivative
--------------

The UHD chip needs the same block for 3840x2160 fields (2160p) from sources of up to 30 frames a second. The
derivative is a second level, ``edelweiss_uhd``, built from the RTL of ``edelweiss`` with its own top parameters,
macro wrappers, clock, outline, floorplan and sign-off configuration (``signoff/edelweiss_uhd.toml``, which
includes the locked ``signoff/edelweiss_uhd.limits.toml``). Its function is that of release 1.4.1 at any geometry
that both levels accept: the vector limits of release 1.2 and the cost limit of release 1.4.1 are part of the RTL
from release 2.0 for both levels (section Data). The derivative's power goal is at most 34.2 mW on the sustained
workload at the typical corner, the same goal as ``edelweiss``.

Rate and clock
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Blocks a row at 2160p
     - Rows at 2160p
   * - L16
     - 240
     - 135
   * - L8
     - 480
     - 270
   * - L4
     - 960
     - 540

A 2160p field has 32,400 + 129,600 + 518,400 = 680,400 blocks, 1,360,800 cycles at one block every two. Its bound
is 1,440,000 cycles, four times the 1080p bound, which leaves 79,200 cycles, about 84 for each of the 945 row
changes. At 640x360 the derivative keeps the bound of 40,000 cycles (``FIGURE field_cycles``), and a 1080p field
must end within 360,000 cycles as on ``edelweiss``. The estimator sends two fields for each input frame, so a 30 Hz
source needs two fields within 33.33 ms. At the bound two fields take 29.1 ms.

``clk`` runs at 99 MHz (10.101 ns), a third of the 297 MHz pixel clock of 2160p30. The memories set the clock. At
the slow corner the 1024-word macros have a clock-to-output of 7.14 to 7.55 ns (1P) and 7.30 to 7.71 ns (2P) in
the kit's Liberty, up to 8.10 ns with the 5% late derate. 118.8 MHz leaves 8.17 ns after uncertainty, which is
not enough. At 99 MHz a 1024-word read leaves 10.101 - 0.25 - 8.10 = 1.75 ns for the wire to its pin register and
that register's setup, so each pin register sits within about 150 um of its macro's pins. A 1080p field at 99 MHz
takes 3.5 ms, so the derivative also serves 1080p60.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 10.101 ns
     - 50 ns
     - 250 ps
     - 50 ps
   * - ``pclk``
     - 20 ns
     - 50 ns
     - 600 ps
     - 50 ps

Port budgets keep the base block's shares of the core cycle. Inputs are driven by ``sg13g2_buf_2`` and outputs see
20 fF. Every other corner, OCV and electrical rule is that of ``edelweiss``.

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay
     - Left inside
   * - estimator input, in and out
     - 65%, 6.566 ns
     - 3.285 ns
   * - output stream
     - 45%, 4.545 ns
     - 5.306 ns
   * - field strobes
     - 40%, 4.040 ns
     - 5.811 ns
   * - APB
     - 8 ns
     - 11.4 ns
   * - scan
     - 50% in func (5.051 ns), 40% in shift (20 ns)
     -

Geometry and parameters
~~~~~~~~~~~~~~~~~~~~~~~

The derivative accepts fields of 16 to 1,024 4x4 blocks a row (64 to 4,096 pixels) and 8 to 1,024 rows. Out of
reset WIDTH is 960 and HEIGHT 540 (2160p). A write of WIDTH or HEIGHT outside its range ends with ``pslverr`` and
has no effect, as on ``edelweiss``. The register map, stream order and protocol are those of ``edelweiss``. Only the
geometry fields (WIDTH and HEIGHT [10:0]), the row and column counters and the store addresses grow by one bit.

``edelweiss`` takes three more top parameters, and ``edelweiss_uhd`` is a top of its own that sets them:

.. list-table::
   :header-rows: 1

   * - Parameter
     - ``edelweiss``
     - ``edelweiss_uhd``
   * - ``CANDIDATES``
     - 7
     - 7 (trial below)
   * - ``MAX_BLOCKS``, the widest and tallest legal field in 4x4 blocks
     - 512
     - 1,024
   * - ``RESET_WIDTH``, ``RESET_HEIGHT``
     - 480, 270
     - 960, 540

The geometry fields are log2(``MAX_BLOCKS``) + 1 bits wide. Every store holds the same rows as before, so its
depth follows ``MAX_BLOCKS``: ``MAX_BLOCKS`` words for the L8 and L4 stores, half of that for the L16 stores.
``edelweiss`` picks each store's macro wrapper from its depth, and ``edelweiss_uhd`` is an instance of it with
the values above. The derivative's cells therefore carry the prefix of that instance (``u_edelweiss``), and its
scripts and sign-off configuration name them with it.

Memories of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every store keeps its banking and doubles its depth.

.. list-table::
   :header-rows: 1

   * - Store
     - ``edelweiss``
     - ``edelweiss_uhd``
     - Size of the derivative's macro (um)
   * - ``est16_even``, ``est16_odd``, ``res16_even``, ``res16_odd``
     - 1P 256x32
     - 1P 512x32
     - 416.64 x 191.34
   * - ``est8``, ``res8_even``, ``res8_odd``, ``est4_0``, ``est4_1``
     - 1P 512x32
     - 1P 1024x32
     - 416.64 x 336.46
   * - ``res4_above``
     - 2P 512x32
     - 2P 1024x32
     - 685.49 x 385.37

Four 1P 512x32 (79,719.90 um2 each), five 1P 1024x32 (140,182.69 um2 each) and one 2P 1024x32 (264,167.28 um2)
come to 1,283,960 um2, which the locked macro area goal holds. The new wrappers ``sram_1p_1024x32`` and
``sram_2p_1024x32`` follow the existing ones. The 512x64 shape stays out of the flow's macro list.

Size
~~~~

The derivative is synthesized at full size from its first run. Trial synthesis at ``CANDIDATES`` 7 and 8, with
the derivative's own constraints at 10.101 ns, decides the value as for ``edelweiss``, nearest the estimate of
31,000 cells, before its cases and power figures are taken. We expect a few hundred cells more than ``edelweiss``
at each value (wider counters, addresses and geometry compares), so 7 should stay the built value. Should 8 come
nearer, the derivative is built at 8: its cases are generated at 8, measure M3 no longer applies (res16 and res8
read all three rows), M7 gates only lane 8, and the power check's read counts and the power figure are taken at
8. Its function is then that of release 1.4.1 built at 8 candidates. The limits hold the cells to 62,000. The
spare cells are sized from the derivative's own synthesized count, 1 to 2% of it.

From release 2.0 ``out_data[10]`` is always 0, because the limit sits at the output register's D. Synthesis keeps
every register of the RTL, so the port still comes from a flop (with its D tied low), as in release 1.4.1, and
its clock arc in the timing model and its place in the scan chains stay.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core is 1.6:1 at 50% utilization of macros and cells. ``edelweiss`` has about 550,000 um2 of cells after
routing, so we planned 560,000 um2 for the derivative. The core area was then (1,283,960 + 560,000) / 0.50 =
3,687,920 um2, or 2,429.1 x 1,518.2 um, and the flow started from a core of 2,430 x 1,520 um. The outline is
fixed at the derivative's RTL freeze as (macro area + standard-cell area of the first routed run) / 0.50.

The first routed run (``uhd-first-pass``) has 543,072 um2 of standard cells without fill. The frozen outline is
(1,283,960 + 543,072) / 0.50 = 3,654,064 um2, or 2,417.95 x 1,511.22 um at 1.6:1, rounded to whole sites
(0.48 um) and rows (3.78 um): a core of 2,417.76 x 1,512.00 um (1.599:1) at 20.16 and 22.68 um from the die's
edges, and a die of 2,458.08 x 1,557.36 um, 3,828,115 um2. The routed layout on it fills 50.0% (run
``uhd-rtl-freeze``).

The placement follows ``edelweiss``, because the data flow is the same:

.. list-table::
   :header-rows: 1

   * - Place
     - Macros, west to east or south to north
     - Pins face
   * - north row, flush with the top edge, 336.46 um deep
     - ``est4_0``, ``est4_1``, ``res8_even``, ``res8_odd``
     - south
   * - south row, flush with the bottom edge, 191.34 um deep
     - ``est16_even``, ``est16_odd`` at the west end, ``res16_even``, ``res16_odd`` toward the east
     - north
   * - west edge, between the rows, rotated
     - ``est8`` (416.64 um tall, 336.46 um deep), beside ``input_stream``
     - east
   * - east edge, between the rows, rotated
     - ``res4_above`` (685.49 um tall, 385.37 um deep), beside ``output_stream``
     - west

- Each row holds 4 x 416.64 = 1,666.56 um of macro, which leaves about 760 um of the 2,430 um for the keep-outs
  and the span between the south row's pairs, where the APB, strobe, clock, reset and test pins lie.
- Between the rows lie 1,520 - 336.46 - 191.34 = 992.2 um, 952.2 um inside the 20 um keep-outs along the rows'
  pin edges. ``res4_above`` stands 685.49 um tall there, with the same lift of 40.32 um above the south row's
  keep-out as on ``edelweiss``, and leaves 952.2 - 40.32 - 685.49 - 10 = 216.4 um of rows above its own keep-out
  for the cells at the north row's pins.
- Keep-outs are those of ``edelweiss``: 20 um along each pin edge, 10 um around the rest of each macro.
- Pins keep their edges: ``in_*`` west beside ``est8``, ``out_*`` east beside ``res4_above``, the rest south.
  The derivative has its own pin table, written from the floorplan's rule, since no chip wiring to it exists yet.
- The floorplan script finds the macros by instance name and places them from the core size.

The power grid, the macro grids of the two rotated macros, the clock gating, scan (eight chains, the ``pclk`` flops
in chain 7) and the spare cells (1 to 2% of the synthesized cells, by the plan of section Spare cells and ECOs)
follow ``edelweiss``. Signals route on Metal1 to Metal5, TopMetal2 is left to the chip, and static IR drop stays
within 3% a rail. Three things differ:

- Most ``VDD!`` stripes of the kit's SRAMs cover only the 38.83 um band at the pin edge (47.05 um on the 2P), and
  a strap pitch of 52.92 um (Metal5) or 50.4 um (TopMetal1) can pass such a band by. The derivative's Metal5 straps
  start 6 rows up and its TopMetal1 straps at 37.8 um, so that a strap of each net crosses the bands of both rows
  and of both rotated macros. The offsets are derived again on the frozen outline.
- Windows of a quarter of the core height would keep only 23 um under the north row's keep-out. The spare grid is
  5 x 3 windows (486 x 506.5 um), and with the unit and output groups it makes 472 spares, 1.62% of the 29,224
  synthesized cells (run ``uhd-trial``).
- The pins are placed by a rule (``flow/pin_rule.tcl``): each edge's pins in name order, two tracks apart,
  centred in the edge's free span. The table is written at the freeze and kept from then on.

Verification of both levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench runs at both levels. A define of the bench (``UHD``) selects the derivative's top, geometry widths,
reset geometry and limits, since sign-off's bench overrides no parameter. Each level has its own cases: the
derivative adds its widest field (1,024 blocks a row), its reset geometry and its geometry limits (one past each).
Both levels run the APB cases of a commit while COMMIT_BUSY is high and a commit while ``rst_n`` is held low. The
project's own runs of a 2160p field (within 1,440,000 cycles) and of a 1080p field (within 360,000) at the
derivative's build are compared bit for bit with the model, from inputs that a script generates at run time.

From release 2.1 every own script runs at both levels on the level's own build: the short runs of every legal
``CANDIDATES`` on a copy of the level's top, the full bench at the built value, the resolver unit test at the tag
width of the level's resolver, and the planted mutants of the output limits. The field script also runs a whole
field at each level's reset configuration (960 x 540 blocks at the derivative) with no APB write after the resets,
under output back-pressure: random stalls in some rows, and long stalls across row ends, across level changes of
the input and at the field end. Its output is compared bit for bit with the model, and the blocks that the 7-cycle
bound assertion judged are counted. Its cycle count is reported without a bound, since the stalls set it.

RTL freeze
~~~~~~~~~~

The RTL of both levels is frozen at commit 935cc58 (run ``uhd-rtl-freeze``). The derivative's first full pass,
its sign-off and its own scripts called for no RTL change: every check of the command passed but ``record``, which
had no recorded figures yet, and its five surviving mutants are caught by the power check or the RTL's single-port
assertion, or change no output (``tb/README.rst``). The derivative's outline above, its pin table
(``flow/levels/edelweiss_uhd_pins.tcl``, written by the pin rule on the frozen outline) and its die area are
frozen with it; the die area stood as the project's own goal in ``signoff/edelweiss_uhd.toml`` until release 2.1,
when the specification's limits took it (3,827,950 to 3,828,250 um2). The outline of ``edelweiss`` stays as frozen before. A later RTL
change at either level needs a reason from a report, a review or a failing test. The field logic changed after
release 2.1 for such reasons (design review, H1 to H3 and J1), with three flops more at each level, and both
levels were laid out again on their frozen outlines, pins, macros and spare plans (run ``field-logic``).

Releases
~~~~~~~~

Release 1.4.1 stays signed off at commit 0be67db, which rebuilds it with its ECO. From release 2.0 both levels
build from the main branch and ``make signoff`` signs off both. The re-spun ``edelweiss`` keeps its frozen outline,
pins, macros and spare plan, and must give output identical to release 1.4.1's model on every case. Until the
derivative passes, the README gives each level's stage and run apart. Release 2.0 is the first commit at which both
levels give SIGNOFF PASS in one run from a clean checkout. That is commit a85fbcf (run ``release-2.0``).
