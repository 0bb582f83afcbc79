Edelweiss-MVP interface notes
=============================

Edelweiss-MVP takes the estimator's vector fields on a 32-bit valid/ready stream, sends the resolved 4x4 field on
another, and is set up through APB registers. Field timing comes from two strobes. These notes give what is seen at
every port and register, fully enough to verify the block from them. The data format, the stream order and the
candidate rules are in the Edelweiss-MVP plan, sections Data, Stream order and Candidates.

The block comes in two levels with the same ports and registers. ``edelweiss`` serves fields up to 512 4x4 blocks
wide and high at 118.8 MHz. The UHD derivative ``edelweiss_uhd`` serves fields up to 1,024 blocks wide and high
(2160p) at 99 MHz. Where the levels differ, these notes give both values, and section UHD derivative lists every
difference. Each top has one parameter meant for users, ``CANDIDATES`` (default 7). The values 7 to 11 are
legal, and elaboration fails for any other value. The parameter changes which candidates an L8 or L4 block weighs,
and so the output field, but nothing else that is seen at the ports and registers.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 118.8 MHz (``edelweiss_uhd``: 99 MHz)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``in_data``
     - in
     - 32
     - ``clk``
     - estimate entry (``mvx`` 31:21, ``mvy`` 20:11, ``cost`` 10:0)
   * - ``in_level``
     - in
     - 2
     - ``clk``
     - 0 for L16, 1 for L8, 2 for L4 (3 is never legal)
   * - ``in_row_start``
     - in
     - 1
     - ``clk``
     - first entry of a row
   * - ``in_field_start``
     - in
     - 1
     - ``clk``
     - first entry of a field (L16 row 0, column 0)
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - an entry is offered
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - the block takes an entry at this edge, from a flop
   * - ``out_data``
     - out
     - 32
     - ``clk``
     - resolved L4 entry with its vector limited (from release 1.2), from a flop
   * - ``out_row_start``
     - out
     - 1
     - ``clk``
     - first block of an L4 row, from a flop
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - a block is offered, from a flop
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - the interpolator takes the block at this edge
   * - ``fld_start``
     - in
     - 1
     - ``clk``
     - one-cycle strobe that opens a field
   * - ``fld_done``
     - out
     - 1
     - ``clk``
     - one-cycle pulse when a field has ended, from a flop
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 control
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - 1 whenever the APB domain is out of reset
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - error response
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan modes, bypasses the reset synchronizers and holds the macro enables low
   * - ``scan_en``
     - in
     - 1
     - static in func
     - scan shift, test enable of the clock gates, holds the macro enables low
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

In function, ``test_mode`` and ``scan_en`` are 0. A transfer on either stream happens at every ``clk`` edge at which
its valid and ready are both 1.

Estimator input
---------------

``in_ready`` comes from a flop. The estimator may change the offered entry or drop ``in_valid`` in any cycle in
which no transfer happens, and no entry is lost while ``in_ready`` is low. The entry ports are free while
``in_valid`` is 0. Besides reset, ``in_ready`` falls in these cases:

- the store or row slot that the next entry would be written to is still in use by the resolver,
- an entry that can open a field is held while no field is open, or while an open field waits before taking it,
- the output side has filled up and the pipeline has stopped issuing.

None of these changes the output. With ``in_valid`` and ``out_ready`` always high, the input takes the sustained
workload within the bound in section Figures.

Fields
------

A field opens when a pending ``fld_start`` meets all of these conditions: the core is out of reset, it holds a
configuration, the previous field has ended with its ``fld_done``, and any configuration waiting in the handshake
has been loaded. The field then expects the entries of the stream order for the geometry that the core holds. Its
first entry must be one that can open a field, with ``in_field_start`` 1, ``in_level`` 0 and ``in_row_start`` 1.

A field opens at the input at the later of two edges: the seventh edge after the edge that samples its
``fld_start``, and the fourth edge after the edge that samples the previous field's ``fld_done`` high. After a core
reset it opens only once the core has loaded its configuration. A configuration that waits in the handshake loads
in the cycle that decides the open and delays nothing.

- One ``fld_start`` is kept pending until it opens a field. Further strobes while it is pending, and strobes sampled
  up to the third edge before the edge at which the field opens, are merged with it.
- While no field is open, or while an open field waits for its first entry, the input takes and discards every
  entry whose ``in_field_start`` is 0.
- While no field is open, an entry that can open a field is taken and held, and ``in_ready`` falls until a field
  opens. Because ``in_ready`` comes from a flop, at most one more entry is taken after the held one, and it is kept
  in order behind it. Any other entry with ``in_field_start`` set is taken and discarded.
- An open field that waits for its first entry takes an entry that can open a field no earlier than the fifth edge
  after its transfer. A ``fld_start`` sampled at the edge of that transfer or at one of the four edges after it
  closes the waiting field short, and the entry is held as the first entry of the next field. A strobe sampled
  later than that, which closes the field before the field has taken the entry (as in the first cycles after the
  field opens), leaves the entry to the closed field, and it is discarded.
- In an open field, every entry must be exactly the next one of the stream order in ``in_level``, ``in_row_start``
  (1 on column 0 only) and ``in_field_start`` (1 on the first entry only). The data is free.
- The field closes at the input after its last entry (L4 row H4-1, column W4-1). It ends normally when all its L4
  blocks have transferred.

An estimator sends the first entry of a field at the edge that samples its ``fld_start``, at a later edge, or at most
four edges earlier. A ``fld_start`` that no entries follow then costs no later field. Its field opens, waits, and is
closed short, empty, by the next strobe. A first entry sent five or more edges ahead of its strobe can be taken by
such a waiting field, which the strobe then closes short, and that field is lost.

Order error
   An entry that breaks the stream order closes the field at the input. No further blocks of the field are
   issued, the blocks already issued leave the output, and ``fld_done`` follows. STATUS.ORDER_ERROR is set. The
   offending entry is discarded, except that an entry that can open a field is held as the first entry of the
   next field.

Short field
   A ``fld_start`` sampled from the second edge before the edge at which the field opens, while the field still
   expects entries, closes it in the same way, with STATUS.SHORT_FIELD set, and the strobe stays pending to open
   the next field. A ``fld_start`` sampled at the edge just before the one that takes the field's last entry, or at
   any later edge, is pending only, and the field ends normally. The strobe and the last entry can cross the port
   a cycle apart in either order, so that edge is given one cycle of grace.

The output of a field that ends by an order error or a short close is a prefix of the model's full output for
that field, possibly empty, with the same ``out_row_start`` marks. A field lost in a core reset also leaves a
prefix, and it has no ``fld_done``.

``fld_done`` is high for exactly one cycle for every field that ends. After a normal end, it is sampled high at the
edge that follows the edge at which the field's last block transfers. After an order error or a short close, it
is sampled high within 17 ``clk`` cycles of the latest of these: the transfer of the closing strobe or of the
offending entry, the last edge before the first edge after that transfer that samples ``in_ready`` high, and the
transfer of the field's last issued block. It waits for every block that the field issued to any level, so that the
next field opens at the edge given above. In every case it comes after the field's last transfer and before the next field's
first transfer.

Output stream
-------------

Blocks leave in raster order of the L4 field, and ``out_row_start`` marks column 0 of each row. ``out_ready`` enters
through a few gates into the load of the output register and the pop of the output FIFO, so it acts at the edge
that samples it. It may change in every cycle. While ``out_valid`` is high and ``out_ready`` low, ``out_valid``,
``out_data`` and ``out_row_start`` hold their values. ``out_valid`` falls only after a transfer or in a core reset.
Output stalls of any length lose or repeat no block.

From release 1.2 each block's vector is limited as the block is loaded into the output register:

.. list-table::
   :header-rows: 1

   * - Field
     - Resolved range
     - Sent on ``out_data``
   * - ``mvx`` (31:21)
     - -1024 to 1023
     - -512 to 511 from release 1.2
   * - ``mvy`` (20:11)
     - -512 to 511
     - -256 to 255 from release 1.2
   * - ``cost`` (10:0)
     - 0 to 2047
     - 0 to 1023 from release 1.4.1, so bit 10 is always 0

A component past a limit is sent as that limit, and each component is limited on its own. A cost above 1023 is
sent as 1023. ``out_row_start`` is sent unchanged. Release 1.1 sends the resolved entry unchanged, with the full
range, and releases 1.2 to 1.4 send the full cost. Only the sent copy is limited, so the candidates of later blocks
and the L8 and L16 results are the same in every release, and so are the stream timing, the rate and the reset
behavior. Blocks waiting in the output FIFO hold their full range and cost until they are loaded into the output
register.

The limits are fixed values. No register sets them, because a register would add flops to the frozen layout of
release 1.1, to its clock tree and to its scan chains. The cost limit of release 1.4.1 is a metal-only change of
release 1.4, made with its spare cells.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Limit
   * - ``field_cycles``
     - ``clk`` edges from the edge that samples ``fld_start`` high to the edge that samples ``fld_done`` high, for
       the 640x360 field with the core already holding its configuration, ``in_valid`` high with the field's
       entries from the strobe on, and ``out_ready`` always high
     - at most 40,000, at both levels
   * - 2160p field (``edelweiss_uhd``)
     - the same for a 960 x 540 field of 4x4 blocks (680,400 blocks in all levels), measured by the project's
       own run
     - at most 1,440,000
   * - 1080p field
     - the same for a 480 x 270 field (170,160 blocks), measured by the project's own run at each level
     - at most 360,000

Within the block, an RTL assertion holds every L4 block issued while ``out_ready`` is high to the 7-cycle bound of
the Edelweiss-MVP plan, section Pipeline.

APB registers
-------------

The APB port follows APB3 with ``pready`` and ``pslverr``. Out of reset it has no wait states, and a transfer
completes in its access phase (``psel``, ``penable`` and ``pready`` high). Unused bits read 0. On writes they are
ignored, except that the range checks of WIDTH and HEIGHT use the whole of ``pwdata``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - CTRL
     - W
     -
     - [0] COMMIT. Writing 1 commits the staging registers. Writing 0 has no effect. Reads return 0.
   * - 0x004
     - STATUS
     - R
     - 0
     - [0] COMMIT_BUSY, the handshake request or its synchronized acknowledge is high.
       [1] CONFIGURED, the core holds a configuration loaded since its reset.
       [2] FIELD_OPEN, a field is open at the input. It may fall at any time from the transfer of the entry or
       strobe that closes the field to four ``pclk`` cycles after its ``fld_done``.
       [3] ORDER_ERROR, the last field to end ended by an order error.
       [4] SHORT_FIELD, the last field to end was closed short.
   * - 0x008
     - FIELD_COUNT
     - R
     - 0
     - [15:0] fields ended since the core's reset, in any way, modulo 65,536
   * - 0x010
     - WIDTH
     - RW
     - 480 (960)
     - [9:0] 4x4 blocks a row, 16 to 512 (``edelweiss_uhd``: [10:0], 16 to 1,024)
   * - 0x014
     - HEIGHT
     - RW
     - 270 (540)
     - [9:0] 4x4 rows, 8 to 512 (``edelweiss_uhd``: [10:0], 8 to 1,024)
   * - 0x040 + 4k
     - WEIGHT[k], k = 0 to 15
     - RW
     - 48 - 3k
     - [5:0] weight of the candidates whose ``cost[10:7]`` is k

WIDTH, HEIGHT and WEIGHT are staging registers, and reads return the staged value, not the core's copy. Every other
address is unmapped. These accesses end with ``pslverr`` high and have no effect:

- a write to WIDTH whose whole ``pwdata`` lies outside 16 to 512, or to HEIGHT outside 8 to 512 (16 to 1,024 and
  8 to 1,024 in ``edelweiss_uhd``),
- a write to STATUS or FIELD_COUNT,
- any access to an unmapped address, which also reads 0,
- a write of 1 to CTRL while COMMIT_BUSY is high.

STATUS bits 1 to 4 and FIELD_COUNT come from the core through synchronizers. From four ``pclk`` cycles after a
field's ``fld_done``, ORDER_ERROR and SHORT_FIELD describe that field. From 16 ``pclk`` cycles after it,
FIELD_COUNT includes it. A read during a change shows each STATUS bit either old or new, and FIELD_COUNT either the
old or the new count, never a mix of their bits.

Configuration
-------------

A commit copies the staging registers into the held set and raises COMMIT_BUSY. The core loads the held set (the
geometry and all 16 weights together) as soon as no field is running, which is at once when the core is idle, or
after the ``fld_done`` of the running field. A pending ``fld_start`` waits for a waiting configuration to load.
A commit that completes at least four ``clk`` cycles before the later of the ``fld_start`` of a field and the
``fld_done`` of the field before it applies to that field. One that completes four or more cycles after the later
of them applies to the next field, and one in between to either. COMMIT_BUSY falls within 12 ``pclk`` cycles of
the load.

After a core reset, the core asks for its configuration again. If no handshake is open, the APB side copies the
staging registers, as they are at that moment, into the held set and raises the request, as a commit does. Staged
writes that were never committed therefore take effect at the next core reset.

Resets
------

Each reset asserts asynchronously and is released by a two-stage synchronizer in its own domain, so the logic
behind it stays in reset until the second or third edge of its clock after the reset input rises. No port takes a
transfer in that time.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - While asserted and until released
     - After release
   * - ``rst_n``
     - ``in_ready``, ``out_valid`` and ``fld_done`` are 0 from the moment ``rst_n`` falls. The field in progress is
       lost without ``fld_done``, and the FIFO, pipeline and pending ``fld_start`` are cleared. The APB registers and
       the held set keep their values, and APB transfers go on. STATUS bits 1 to 4 read 0 within four ``pclk``
       cycles. FIELD_COUNT is undefined while ``rst_n`` is low.
     - The core reloads its configuration through the handshake and opens no field before it has one. COMMIT_BUSY
       reads 1 during the reload, and a commit in that time ends with ``pslverr``. CONFIGURED returns to 1 after
       the load. FIELD_COUNT reads 0 within 16 ``pclk`` cycles. Until a field opens, the input holds an entry
       that can open a field and takes and discards every other entry.
   * - ``presetn``
     - ``pready`` is 0, so no APB transfer completes. The staging registers return to their reset values and the
       handshake request is cleared. The held set keeps its value. The core keeps its copies and its field, and the
       input, output and strobes go on as before.
     - ``pready`` returns to 1. STATUS reads correctly from the third ``pclk`` edge after ``pready`` returns to 1,
       and FIELD_COUNT from the 16th.

A ``fld_start`` sampled at any ``clk`` edge after ``rst_n`` rises is kept pending and opens a field once the core
holds its configuration. One sampled from the third edge before ``rst_n`` falls to the last edge before it rises
may be kept or lost. To start from a known state, ``fld_start`` is held low over that span.

The core needs the APB domain out of reset to get its first configuration, so after power-up both resets must be
released before a field can open.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - An input entry for a store that the resolver is reading (est16 during the median, est8 during the L8 rows),
       or for a row slot still in use
     - ``in_ready`` falls and the entry waits. Nothing is lost and the output is unchanged.
   * - ``fld_start`` while the open field expects entries
     - Short close of the field, then the strobe opens the next field.
   * - ``fld_start`` after the field's last entry, before its ``fld_done``
     - The strobe waits. The field ends normally.
   * - Two ``fld_start`` strobes, the second sampled before the second edge ahead of the edge at which the field
       opens
     - Merged. One field opens.
   * - ``fld_start`` while an open field waits for its first entry
     - Short close of the empty field, then the strobe opens the next field. An entry that can open a field and
       was transferred after the strobe, or no more than four edges before it, is held as the next field's first
       entry. An older one that the field had no time to take is discarded with it.
   * - ``fld_start`` near a core reset
     - Kept if sampled at any edge after ``rst_n`` rises. Kept or lost if sampled from the third edge before
       ``rst_n`` falls to the last edge before it rises.
   * - An order error and a ``fld_start`` that would both close one field
     - Which of the two closes the field is free. Exactly one of ORDER_ERROR and SHORT_FIELD is set, one
       ``fld_done`` follows, and the strobe opens the next field.
   * - An entry with ``in_field_start`` set inside an open field
     - Order error. An entry that can open a field is held as the first entry of the next field, and any other is
       discarded.
   * - A commit while COMMIT_BUSY is high
     - ``pslverr``. The staging registers, held set and handshake are unchanged.
   * - A commit while ``rst_n`` is low
     - Within four ``pclk`` cycles of ``rst_n`` falling, the APB side opens the core's reload (COMMIT_BUSY reads
       1), so the commit ends with ``pslverr``, without a wait state, and has no effect. The core loads the set
       copied for the reload after its reset is released. Software commits again once COMMIT_BUSY has fallen.
   * - A commit while a field runs
     - Completes at once. The core loads the set after the field's ``fld_done``.
   * - A waiting configuration and a pending ``fld_start`` at the end of a field
     - The configuration loads first, and the field opens with it.
   * - A staging write while COMMIT_BUSY is high
     - Completes. The held set and the core are unchanged until the next commit.
   * - ``presetn`` while a commit's request is open
     - The core ends with either the committed set or its previous set, whole, never the reset values or a mix.
       If a field runs throughout the reset, the commit is dropped and the core keeps its previous set. Software
       commits again after the reset.
   * - ``rst_n`` while a commit's request is open
     - After the release the core loads the committed set, or the staging registers if the handshake had already
       finished. It loads a whole set either way.
   * - An APB access while ``presetn`` is low or in the first cycle after it rises
     - The access waits in its access phase with ``pready`` low and completes with its normal result after the
       release.
   * - ``out_ready`` low while ``out_valid`` is high
     - The block holds. The pipeline stops issuing when the FIFO has no room, and then the input stalls.

UHD derivative
--------------

``edelweiss_uhd`` is an instance of ``edelweiss`` with wider fields, deeper stores and a slower clock. Ports,
register addresses, field positions, the stream order and the protocol are those above. Software written for
``edelweiss`` runs on it unchanged at any geometry that ``edelweiss`` accepts, and the output field is the same,
bit for bit.

.. list-table::
   :header-rows: 1

   * - Item
     - ``edelweiss``
     - ``edelweiss_uhd``
   * - ``clk``
     - 118.8 MHz (8.4175 ns)
     - 99 MHz (10.101 ns)
   * - WIDTH
     - [9:0], 16 to 512, reset 480
     - [10:0], 16 to 1,024, reset 960
   * - HEIGHT
     - [9:0], 8 to 512, reset 270
     - [10:0], 8 to 1,024, reset 540
   * - estimator input budget, in and out
     - 5.47 ns (65%)
     - 6.566 ns (65%)
   * - output stream budget
     - 3.8 ns
     - 4.545 ns (45%)
   * - field strobe budget
     - 3.4 ns
     - 4.040 ns (40%)
   * - a field within
     - 360,000 cycles at 1080p
     - 1,440,000 cycles at 2160p, 360,000 at 1080p
