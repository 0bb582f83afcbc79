Review of the folded resolver
=============================

The change plan for the folded products (the plan's sections Resolver arithmetic, Pipeline, Rate, Timing budget
inside and the size) went to one reviewer with no part in the change, together with the requirements and nothing
else. The plan then proposed the fold with one select register, built at 8 candidates. The reviewer worked the
cases through a small cycle model of edges 3 to 6, searched random 8-candidate windows for ties that a fold fault
would flip, and summed slow-corner Liberty delays for the folded stage. No synthesis, placement or simulation of
the design was part of the review. The findings are F1 to F4 in the design review table.

.. code-block:: text

   case                                  result
   blocks back to back at the full rate  holds: window n+1 loads edge 3 at the edge that takes n's sum
   level change L8 to L4                 holds: weights and masks are latched per window at edge 3
   first row, lanes above masked         holds: zero weights in both cycles, presence carried to edge 5
   reset and abort in the new stages     holds for reset; the partial and sum data need no reset
   equal sums                            holds: sums are exact; three tie windows given for tests
   widest values, 7 to 11 candidates     holds: at most 1,934,100 at 11, 163,051 under 2^21
   cell estimate                         holds: 8 nearest by 121 cells, within synthesis variation (F4)
   folded stage at the slow corner       6.85 ns of logic with one select over 740 inputs (F1)
   idle multiplier at 8 and 10           not stated; a repeated product flips lane 6 to lane 3 (F2)
   640x360 spare cycles                  the plan's arithmetic did not add up (F3)

What followed:

- F1: each lane got its own copy of the select register. The first routed run with one select had measured
  6.66 ns in that stage, 0.6 ns of it in the select's buffer tree (``runs/rtl-freeze.rst``). With the copies the
  trial synthesis put 7, not 8, nearest the estimate (``runs/cell-count.rst``), and 7 stayed the built value.
- F2: the plan states the zero, which the RTL already gave. The resolver unit test runs the reviewer's window at 8.
- F3: the plan's Rate section gives the measured ``field_cycles`` (38,839) and the 1,161 cycles it leaves.
- F4: recorded. The trial of the built RTL decides, and both margins stand in the cell-count record.

The resolver unit test sends the F2 window and the reviewer's two tie windows (a select stuck in the first cycle,
a lost partial sum) from 8 candidates up, and checks first that its reference picks the lanes the review
computed (6, 5 and 4). Its planted faults include the idle multiplier repeating its first product, caught at 8.
