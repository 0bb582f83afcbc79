Cell count and the number of candidates
=======================================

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
