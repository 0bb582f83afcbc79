Cell count and the number of candidates
=======================================

The specification estimates about 31,000 cells and lets ``CANDIDATES`` take 9 to 11 after trial synthesis, at the
same rate. We synthesized the whole RTL at the slow corner once for each value, with the same script and
libraries as the flow but a scratch constraint file, and counted the cells of the netlist.

===========  ========  =========  ======================
CANDIDATES   cells     registers  resolver cells
===========  ========  =========  ======================
9            46,893    4,727      38,023
10           57,385    5,289
11           68,066    5,892
===========  ========  =========  ======================

Nine candidates come nearest to 31,000, and eleven would exceed the limits' ceiling of 62,000. The block is built
with nine. The first synthesis of the flow with the project's constraints then gave 47,593 cells (45,238 without
buffers), and the synthesis of the frozen RTL gives 47,557.

The estimate was low because of the resolver. Its 72 weighted terms (a 12-bit distance times a 6-bit weight each)
and the nine 21-bit sums take 38,000 cells, against about 9,000 for the rest of the block. A variant that adds the
terms in groups of four in the same stage as the products saved 1,600 cells and 936 flops in a trial synthesis of
the resolver alone, with 2.3 ns of logic slack. It was not adopted, since the block met timing and routed at 50%
without it.

The per-value counts come from trial runs whose netlists were not kept. Only the flow's count is rebuilt by make.
