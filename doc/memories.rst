Edelweiss-MVP memories
======================

Edelweiss-MVP keeps a few rows of every level in six row stores, built from ten SRAM macros of the IHP SG13G2
PDK. Each macro word holds one 32-bit entry, so one read returns one block. The stores that must be read for
several rows in one block time (two cycles) are split into even and odd row banks, and the est4 rows alternate
between two macros so that the input always writes the one the resolver is not reading.

The design was first planned on single-port 512x64 macros with two adjacent blocks in a word, one macro for each
store. The current kit release withdraws that shape, and the flow runs without it. The flow's setup removes
``RM_IHPSG13_1P_512x64_c2_bm_bist`` from its run-time copy of the kit's macro list and copies no LEF or Liberty of
it, and the flow stops if the netlist uses a macro that is not on that list. In the release run of release 1.2
(``release-1.2``, commit accf853, a fresh clone) the list held 27 of the kit's 28 SRAM macros, without the 512x64,
in the frozen design's build (``build/edelweiss/kit/macros.txt``) and in the ECO's, and the routed netlist of the
ECO used only the three shapes below, ten macros in all: five 1P 512x32, four 1P 256x32 and one 2P 512x32. The
ECO of release 1.2 changes no macro and no macro connection.

Row stores
----------

Widths are given at the widest legal field (512 4x4 blocks a row, so 256 L8 and 128 L16 blocks).

.. list-table::
   :header-rows: 1

   * - Store
     - Rows held
     - Old shape
     - New macros (instances)
     - Banking
     - Accesses in one block time
   * - est16
     - 4 of 128 blocks
     - 1 x 1P 512x64, two blocks a word, 1,024 blocks
     - 2 x 1P 256x32 (``est16_even``, ``est16_odd``)
     - row parity, two rows a bank
     - 3 reads during the median, 2 of them in one bank
   * - res16
     - 4 of 128 blocks
     - 1 x 1P 512x64, two blocks a word, 1,024 blocks
     - 2 x 1P 256x32 (``res16_even``, ``res16_odd``)
     - row parity, two rows a bank
     - 2 reads for every two L8 blocks at 7 candidates, 3 from 8 up
   * - est8
     - 2 of 256 blocks
     - 1 x 1P 512x64, two blocks a word, 1,024 blocks
     - 1 x 1P 512x32 (``est8``)
     - one row in each half
     - 1 read during the L8 rows, input writes only outside them
   * - res8
     - 4 of 256 blocks
     - 1 x 1P 512x64, two blocks a word, 1,024 blocks
     - 2 x 1P 512x32 (``res8_even``, ``res8_odd``)
     - row parity, two rows a bank
     - 2 reads for every two L4 blocks at 7 candidates, 3 from 8 up, or 1 read and 1 write during the L8
       rows
   * - est4
     - 2 of 512 blocks
     - 1 x 1P 512x64, two blocks a word, 1,024 blocks
     - 2 x 1P 512x32 (``est4_0``, ``est4_1``)
     - one row in each macro, alternating
     - 1 read, while the input writes the other macro
   * - res4
     - 1 of 512 blocks
     - 1 x 1P 512x64, two blocks a word, 1,024 blocks
     - 1 x 2P 512x32 (``res4_above``)
     - row r written over row r-1
     - 1 read and 1 write in every cycle if needed

At the widest field every new store is exactly full (512, 512, 512, 1,024, 1,024 and 512 words). The new set holds
131,072 bits against 196,608 in the old one.

Reads per block time
--------------------

A single-port macro gives one access a cycle, so two in a block time. The counts above come from the sliding
candidate windows:

- The median window moves one column a block, so every block needs a new column of three L16 estimates (rows r-1, r
  and r+1). Rows r-1 and r+1 have the same parity and share a bank, which is then read in both cycles.
- An L8 block's parent candidates use parent column c/2 in rows r/2-1, r/2 and r/2+1, and the parent row's
  neighbours to the left and right. A new parent column is needed every two blocks. From 8 candidates up all
  three rows are read, so res16 sees three reads in four cycles, spread over both banks. With 7 the block weighs
  only the near vertical neighbour (the far one where the near one is clamped), and from release 1.3 only that
  row and the parent row are read, two reads in four cycles. The same holds for res8 during the L4 rows. On the
  sustained workload this takes the res16 reads from 5,445 to 3,645 and the res8 reads from 25,254 to 18,054
  (power check, ``tb/README.rst``).
- During the L8 rows res8 gives one read of the row above and takes one write of the result. The two rows have
  different parity, so they lie in different banks.
- The own estimate is one read a block from est8 or est4. The input writes est8 only outside the L8 rows, and it
  writes the est4 macro that the resolver is not reading.
- ``res4_above`` is read on port B for the row above and written on port A with the result, which overwrites the
  row above behind the window.

No single-port macro is ever read and written by different units in one cycle, so no store needs an arbiter. An
RTL assertion checks this. A macro is enabled only in a cycle with a read or a write, and from release 1.3 the
register at each read port's pins is clocked only in the cycle after that port was read.

Macro area
----------

Sizes are the kit's LEF outlines.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area each (um2)
     - Before
     - After
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 150,102.40
     - 6, 900,614.42 um2
     - none
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - 79,719.90
     - none
     - 5, 398,599.49 um2
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - 49,488.50
     - none
     - 4, 197,954.00 um2
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 150,650.14
     - none
     - 1, 150,650.14 um2
   * - Total
     -
     -
     - 900,614 um2
     - 747,204 um2

The new set is 153,411 um2 (17%) smaller than the old one. Sign-off holds the macro area to the specification's
range of 747,000 to 747,400 um2, so any change of the macro set shows up there.

Wrappers
--------

Every macro sits behind a wrapper, and the wrapper's macro instance is ``u_macro``.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Instances
   * - ``sram_1p_512x32``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - ``est8``, ``res8_even``, ``res8_odd``, ``est4_0``, ``est4_1``
   * - ``sram_1p_256x32``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - ``est16_even``, ``est16_odd``, ``res16_even``, ``res16_odd``
   * - ``sram_2p_512x32``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``res4_above``

The wrappers tie the BIST inputs off, tie ``A_DLY`` (and ``B_DLY``) to 1 and the bit masks to all ones, and hold
the memory enables low while ``test_mode`` or ``scan_en`` is high. A read takes one cycle. The data is valid after
the edge that registered the address and holds until the next read. The two-port macro writes on port A and reads
on port B, both on ``clk``.

The read timing at the slow corner and the placement of the pin registers are derived in the Edelweiss-MVP plan,
section Timing budget inside, and the macro arrangement in its section Floorplan. The macro positions on the
outline of releases 1.1 and 1.2 (core 2,034.24 x 1,270.08 um) are listed in the Edelweiss-MVP integration notes, section Macros.

UHD derivative
--------------

``edelweiss_uhd`` serves fields up to 1,024 4x4 blocks wide, twice the widest field of ``edelweiss``. Every store
keeps its rows and its banking and doubles its depth, so at the widest field every store is again exactly full.
The 512x64 shape stays out of the flow's macro list at both levels.

.. list-table::
   :header-rows: 1

   * - Store
     - Banks
     - ``edelweiss``
     - ``edelweiss_uhd``
   * - est16, res16
     - ``est16_even``, ``est16_odd``, ``res16_even``, ``res16_odd``
     - 1P 256x32
     - 1P 512x32
   * - est8, res8, est4
     - ``est8``, ``res8_even``, ``res8_odd``, ``est4_0``, ``est4_1``
     - 1P 512x32
     - 1P 1024x32
   * - res4
     - ``res4_above``
     - 2P 512x32
     - 2P 1024x32

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area each (um2)
     - ``edelweiss_uhd``
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - 79,719.90
     - 4, 318,879.58 um2
   * - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - 416.64 x 336.46
     - 140,182.69
     - 5, 700,913.47 um2
   * - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 685.49 x 385.37
     - 264,167.28
     - 1, 264,167.28 um2
   * - Total
     -
     -
     - 1,283,960 um2

The derivative's macros are 536,756 um2 (72%) larger than those of ``edelweiss``. Sign-off holds them to the
specification's range of 1,283,800 to 1,284,100 um2. The new wrappers ``sram_1p_1024x32`` and
``sram_2p_1024x32`` are written like those above, and ``edelweiss`` picks each store's wrapper from its depth. In
the derivative every macro path carries the prefix ``u_edelweiss``. The slow corner's clock-to-output of the
1024-word macros (7.25 to 7.71 ns in the kit's Liberty) sets the derivative's clock, as the Edelweiss-MVP plan
derives in section UHD derivative.
