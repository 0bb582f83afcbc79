Cell count and the number of candidates
=======================================

Release 1.1: folding the products
---------------------------------

Release 1.0 built seven candidates with 36,967 cells against an estimate of about 31,000, 27,690 of them in the
resolver. Most of the resolver was its 42 products, each with its own adder and an 18-bit register, and the
adders of its nine sums, each busy in one cycle of the two that a block takes. We weighed three structures for
the same function by synthesizing the resolver alone with the flow's script and the clock-only constraint file
(the same command that ``make trial`` runs), on scratch copies of ``resolver.sv`` that were not kept:

- carry-save: one full-adder tree for each lane over the partial products of all its terms, written out in the
  RTL, with the edge 4 register holding the tree's two vectors and one adder per sum after it;
- folded: half the multipliers of each lane, each used in both cycles, with a binary partial sum at edge 4. We
  synthesized it twice, once with the hand-written full-adder tree of the first structure and once with the
  products and sums written as arithmetic that synthesis maps itself;
- folded with a carry-save partial sum: the fold, with the edge 4 register in carry-save form.

.. code-block:: text

   resolver cells                                  7        8        9
   1.0, a multiplier for every product        27,690   32,984   37,870
   carry-save, hand-written tree              30,840   36,950   43,129
   folded, carry-save partial sum, tree       22,049   26,577   28,762
   folded, binary partial sum, tree           21,539   25,532   27,460
   folded, binary partial sum, arithmetic     19,589   22,921   24,481

The carry-save structure is larger than 1.0. Synthesis builds its multipliers and multi-operand adders better than
our full-adder tree, and the two registered vectors (378 flops at nine lanes) save less than the tree costs. The
fold removes half the multipliers and most of the register bits between terms and sums. Keeping its partial sum
in carry-save form costs more register bits than the adder it saves. We build the fold with a binary partial
sum, written as arithmetic. Its folded stages met the period in synthesis, and the whole block met it after
placement at the slow corner with scan flops, clock gates, OCV and uncertainty (+0.80 ns, the folded stages
+0.83 ns, run ``fold-place``).


After the review (F1 in the design review) each lane got its own copy of the select register, and ``make trial``
was run on that RTL (commit dbc4150). Beside release 1.0's trial of commit e6bd26f:

.. code-block:: text

                   1.0 (e6bd26f)                      1.1 (dbc4150)
   CANDIDATES    cells  registers  resolver      cells  registers  resolver
            7   36,967      4,234    27,690     29,250      3,632    19,863
            8   42,019      4,495    32,984     33,118      3,663    23,513
            9   47,567      4,792    37,870     34,750      3,694    25,067

Seven comes nearest the estimate, 1,750 cells below it against 2,118 above it at 8, and stays the built value.
Before the select copies the same trial gave 29,005 at 7 and 32,874 at 8, which put 8 nearer by 121 cells. The
copies are one flop a lane and yet moved the whole block by about 245 cells at each value. We did not trace which
part of the mapping changed. A margin of this size is within what a small
RTL change moves (design review F4), and we build the value that the trial of the built RTL puts nearest.

Neither value is within 5% of the estimate. At 7 the block is 29,240 standard cells, 5.7% under, and the
resolver's 36 distance units, 36 comparators of 21 bits and the window and pipeline registers of its nine lanes
hold the rest of it. The planned size is corrected to about 29,000 cells after synthesis. Nothing was added to
reach the estimate.

Release 1.0
-----------

The specification estimates about 31,000 cells and lets ``CANDIDATES`` take 7 to 11 at the same rate, set by
trial synthesis to the legal value whose count comes nearest the estimate. The first build used 9, because the
median then shared the resolver's lanes and needed all nine (design review R1). Since the resolver keeps nine lanes
at any value (V1), 7 and 8 are legal too.

We ran ``make trial`` on the RTL of commit e6bd26f (nine lanes, products only among the weighed lanes). It
synthesizes the whole design with the flow's own script and functional constraints at 7, 8 and 9, and the resolver
alone with a clock-only constraint file, and counts the cells of each netlist (``scripts/trial_counts.py``).
Registers are every flop and latch cell, and the ten macros are counted among the cells.

.. code-block:: text

   CANDIDATES    cells  registers  resolver cells
            7   36,967      4,234          27,690
            8   42,019      4,495          32,984
            9   47,567      4,792          37,870

Seven comes nearest the estimate and is the built value. The step of about 5,300 cells from one value to the next
is the resolver's multipliers (14 and 16 products more) and the window and term registers that go with them.
Nine gives the same 47,567 cells as the committed RTL before the change, so the lanes added for the median cost
nothing at 9.

The block stays about 6,000 cells above the estimate at 7. The resolver alone is 27,690 cells: its 36 distance
units, 42 products of a 12-bit distance and a 6-bit weight, nine 21-bit sums and 36 comparators. The plan's size is
corrected to the measured count, and nothing was added or taken away to reach the estimate. Folding the products
over two cycles, which the one-block-every-two-cycles rate would allow, is left as an area recovery for later.

Earlier figures
---------------

The first trial, on the RTL that refused values below 9, gave 46,893 cells at 9, 57,385 at 10 and 68,066 at 11,
with a scratch constraint file. Eleven would have exceeded the limits' ceiling of 62,000 cells. Those netlists were
not kept.
