Register points in the routed proof
===================================

With nine candidates sign-off's RTL comparison proved 14,973 of the routed
netlist's 16,154 points register by register, and with seven it proves 13,965
of 14,480. The rest, the resolver's sums behind the multipliers, rest on its
random runs. That check stays as it is. This run
decided how the project's own proof covers those registers and made it cover
each of them.

What the placed proof covered
-----------------------------

We read the last report and log of ``make equivalence`` in full. It proved the
placed netlist, on the RTL before commit 5f9d6a6, equal to the RTL with
``scan_en`` and ``test_mode`` held at 0. Registers were free state in that
job, so its 1,856 compare points were the ports and the pins of the macros and
clock gates:

==========================  =====
compare points              count
==========================  =====
ports                       70
macro pins (ten macros)     1,708
clock gate pins (26 gates)  78
==========================  =====

All 1,856 were compared and proven, and none was open, skipped or left to
simulation. No register was a compare point, so the resolver's sum registers
were proven only through the ports and macro pins that they drive. The line
that names 477 undecided compare points comes from the search guided by the
synthesis stages, which ran out of its own budget on them. The verdict does
not rest on that search. The same job without the stages, on the placed
netlist and the present RTL, passed in 15 s with the same 1,856 points.

Every register as a point
-------------------------

``make equivalence-routed`` proves the routed netlist (``final.v``) with the
same settings and gives every register bit of the RTL an output port in both
designs, so that its value is compared as a point. Synthesis's record of
register fates names the cell and polarity of each bit (``tools/README.rst``).
The proof holds for every start state of the netlist, each matched by a start
state of the RTL. We first ran it on the nine-candidate layout of commit
5f9d6a6, where it proved all 6,648 points (2,596 of them the resolver's) in
15 s on 4 threads, and the placed and synthesized netlists gave the same.

In the run signoff-refreeze (commit 46e0185, seven candidates, 8 threads) it
proved the routed netlist:

===========================  ========  ======  =========  ======
points                       compared  proven  undecided  unread
===========================  ========  ======  =========  ======
ports                        70        70      0          0
macro pins                   1,708     1,708   0          0
clock gate pins              78        78      0          0
``u_apb_registers``          327       327     0          0
``u_apb_reset``              2         2       0          0
``u_core_reset``             2         2       0          0
``u_input_stream``           310       310     0          0
``u_level_sequencer``        268       268     0          0
``u_output_stream``          314       314     0          0
``u_resolver``               2,032     2,032   0          0
``u_row_fetch``              883       883     0          3
``u_weight_table``           96        96      0          0
all                          6,090     6,090   0          3
===========================  ========  ======  =========  ======

The three unread bits are bit 22 of ``request_control``, ``pin_control`` and
``macro_control`` in ``u_row_fetch``, which synthesis removed because nothing
reads them. The resolver's 2,032 bits include every term and sum register,
the median lanes' sums among them, which sign-off's comparison leaves to its
random runs.

We did not need to take the resolver apart. The whole block with every
register as a point runs in well under a minute, so the target proves it in
one job. ``POINTS_UNITS=u_resolver`` gives the resolver's register points
alone, with the ports and macro pins.

A faulty netlist
----------------

``make test-equivalence-routed`` copied the nine-candidate routed netlist with
gate ``_046741_`` in the fan-in of ``u_resolver.sum[0]`` changed from an XOR to
an XNOR. The proof of the copy ended as inconclusive after 438 s, with no point
proven, and named ``u_resolver.sum[0]`` and gate ``_046741_`` as the suspects.
The target exited non-zero and the fault test passed. On a seven-candidate
netlist, built in a folder of its own from a working copy of the nine-lane RTL
before it was committed, it changed an AOI gate in the same fan-in to AO, and
the target failed after about seven minutes. It was not repeated on the
netlist of the run signoff-refreeze. A fault thus costs about seven minutes before the
target fails, against 15 s for a pass.

Not checked here
----------------

- Scan is held off. ``scan_en`` and ``test_mode`` are 0 and the scan outputs
  are not compared. The scan shift simulation covers the shift mode.
- Glitches on clocks and resets and the crossings between ``clk`` and
  ``pclk`` are not looked for in a proof with two clocks.
- The macros are compared at their pins, not inside.
- CI stops at placement, so it runs the same proof on the placed netlist
  (``make equivalence-placed``, 6,090 points proven in 11 s on commit
  cac003c). The fault test is part of neither CI nor ``make signoff``.
