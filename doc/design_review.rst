Edelweiss-MVP design review
===========================

The plan was reviewed before any design work by reviewers who had no part in it and got only the requirements and
the plan. They worked concrete cases through it and kept only faults they could show. Their findings are R1 to R13.
A second review of the changed plan, against the same rules, found S1 to S4 in the field, configuration and reset
rules. After the block had signed off with nine candidates, the range of ``CANDIDATES`` was reviewed again against
the requirements, the plan and the built design, by reading, and V1 to V4 came out of it. The change that folds
the resolver's products over the two cycles of a block was reviewed before its RTL by a reviewer with no part in
it, who got the requirements and the changed sections of the plan only, worked the cases below through them cycle
by cycle, and recomputed the cell estimate and the stage delays at the slow corner. F1 to F4 came out of it. The
output vector limits of release 1.2 were reviewed before the ECO's edit script by a reviewer with no part in them,
who got the requirements, the plan and the change with its planned netlist edit (a 2:1 mux before each limited D
pin, selected by one XOR per component). The reviewer checked the arithmetic for every mvx and mvy value, read the
routed netlist of release 1.1 around the output register, and estimated the new stage delays from the slow-corner
Liberty. E1 to E8 came out of it. The power recovery of release 1.3 was reviewed before its RTL by a reviewer with
no part in it, who got the requirements, the plan with its power recovery measures, the interface notes and the
measured breakdown of the baseline layout, read the RTL of release 1.2 to work cases through it, and recomputed the
savings. P1 to P7 came out of it. The further measure M7, which gates the median-only lanes' registers in the
resolver, was reviewed before it landed by another reviewer with no part in it, who got the requirements, the
plan and the RTL change, worked level changes, resets and both stage edges through it cycle by cycle, and ran the
resolver unit test, planted faults and a four-state run on copies. Q1 to Q3 came out of it. The spare cells of release 1.4 and the metal-only ECO of release 1.4.1 were reviewed
before the flow changed, by a reviewer with no part in them, who got the requirements, the plan's section on
spare cells and ECOs with its ECO plan, and read the routed netlist of release 1.3 around the output register. The
reviewer timed the planned edit in memory on that database with the slow-corner Liberty and placement wires, ran
the timer's setup check on a tied spare flop, and read the flow's ECO stage and the floorplan check. K1 to K7 came
out of it. Every fix below is part of the Edelweiss-MVP plan and interface notes, or was part
of the ECO's script and patch of release 1.2 (commit accf853).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``CANDIDATES`` = 7 the L16 window loses SW and SE. The window C=W=E=NW=(100,0), N=S=NE=SW=SE=(0,0)
       then filters to (100,0) (sum 300 against 400) instead of (0,0) (400 against 500), and every L8 and L4 block
       below inherits it. A second L16 pass costs 1,840 cycles at 640x360, more than the spare.
     - serious
     - The median keeps its nine lanes at every value of ``CANDIDATES`` (V1), so the window gives (0,0) at every
       legal value.
     - bench run +test=review, the model's R1 checks and the case generator's R1 check at 7 to 11
   * - R2
     - At 640x360, step 1, the median of L16 row 0 reads ``est16_even`` in cycles 44 to 124 while the input writes
       L16 row 2 into it in cycles 80 to 120. In step 2 the input writes L8 row 1 into ``est8`` while row 0 is read.
     - serious
     - The input stalls while the resolver reads the store it would write (est16 during the median, est8 during
       the L8 rows). est4 is split by macro.
     - bench run +test=workload (an entry offered every cycle) and +test=stalls (one every two or three cycles)
   * - R3
     - At 1080p, step 10, the last four blocks of L8 row 16 write ``res8_even`` at cycles X+2 to X+8, while block 0
       of row 17 reads (16,0) and (16,1) from it at X+1 and X+2. Fields of six blocks or fewer also read the row
       above before it is written.
     - serious
     - The pipeline drains at every row change, and window loading overlaps only banks that the drain does not
       write. Legal fields are at least 16 blocks wide.
     - bench run +test=min and +test=geometry against the model, the RTL assertion on single-port macros, and
       ``field_cycles`` in +test=workload
   * - R4
     - A block read at edge 0 loaded the output register at edge 7 and left at edge 8. A stage of 7.5 ns logic
       takes 0.41 + 7.88 + 0.39 + 0.25 = 8.92 ns at the slow corner.
     - serious
     - The output register loads at edge 6 and the vector leaves at edge 7. A stage gets at most 6.5 ns of logic,
       with a carry-save tree over edges 4 and 5 as the fallback.
     - the RTL assertion of the bound in every bench run, and the sign-off run (placed and routed timing at the slow
       corner with scan flops, clock gates, OCV and uncertainty)
   * - R5
     - ``out_ready`` is 1 at edge e0 and 0 at e1. A registered ready still loads B over A at e1, so A is lost, and
       at the end of a stall a vector is taken twice.
     - serious
     - ``out_ready`` drives the output register's load and the FIFO pop through a few gates.
     - bench run +test=stalls (single-cycle stalls and stalls that start and end on every phase)
   * - R6
     - A core reset releases while software rewrites WIDTH from 0x280 to 0x780, and the core samples 896 or 1664. A
       load at the end of a field tears the same way, and ``presetn`` during a pending load made the core load
       defaults.
     - serious
     - Staging registers, a commit into a held set, a request and acknowledge handshake, loads only between
       fields, and a reload through the handshake after a core reset.
     - bench run +test=apb (writes every cycle around the release of ``rst_n``), +test=resets (``presetn`` during a
       pending load) and +test=fields (commit during a field)
   * - R7
     - Field N stops after L4 row 60, column 99, and never ends, so field N+1 is taken as its order error. A 1080p
       field after a 640x360 one is checked against the old width and fails at entry 41.
     - serious
     - ``fld_start`` is the only way into a field. A new field opens after the old one has ended and a waiting
       configuration has loaded. ``fld_start`` during an open field closes it as short.
     - bench run +test=fields (truncated field, ``fld_start`` during a field) and +test=geometry (back-to-back
       fields with a geometry change)
   * - R8
     - ``presetn`` rises just after a ``pclk`` edge and a write completes at once with ``pready`` high, into
       registers still in reset. A ``fld_start`` in the first two cycles after ``rst_n`` rises is lost.
     - serious
     - ``pready`` stays low until the APB domain's synchronizer releases. A ``fld_start`` from the first cycle after
       ``rst_n`` rises is kept.
     - bench run +test=resets (an access in the first cycle after ``presetn`` rises, a strobe in the first cycle
       after ``rst_n`` rises, each in mid-traffic)
   * - R9
     - L4 block 2k reads (q-1,k) and (q+1,k) from one ``res8`` bank in consecutive cycles. The pin register keeps
       the first only until the second arrives, and the window loaded once a block.
     - minor
     - Each read moves to its own window register on the next edge.
     - bench run +test=workload and +test=stalls against the model
   * - R10
     - A north row of five 512x32 macros needs 2,083 um plus keep-outs in a core of about 2,111 um.
     - serious
     - Four macros in each row, ``est8`` on the west edge and ``res4_above`` on the east edge, each facing its
       logic. The rows fit any core wider than about 1,900 um.
     - the floorplan check script on every placed run
   * - R11
     - An outline sized at 50% from synthesis ends at (747,204 + 645,500) / 2.45 mm2 = 57%, because scan flops grow
       from 49 to 63.5 um2 and the tree and repair add 15 to 20%.
     - serious
     - The outline is frozen as (macro area + standard-cell area of the first routed run) / 0.50.
     - the floorplan check script (utilization) and the sign-off run (die area at RTL freeze)
   * - R12
     - Turned 90 degrees, the 2P macro's 32 ``VDDARRAY!`` and 40 ``VSS!`` Metal4 stripes run east to west, and
       Metal5 straps at 75.6 um pitch land on only 1 to 5 of them.
     - serious
     - A macro grid over each rotated macro joins the TopMetal1 straps to every Metal4 stripe by stacked vias.
     - the count of connected stripes in the flow's grid report, and the sign-off run (grid, macro and IR checks)
   * - R13
     - The macros' input hold is 0.85 to 1.0 ns at the slow corner, not 0.7 ns. At 640x360 about 600 spare cycles
       remain after the drains and start-up waits, not 40 a row.
     - minor
     - The plan states both figures.
     - the sign-off run (hold at both corners) and ``field_cycles`` in +test=workload
   * - S1
     - An order error closes field N while the estimator still offers its remaining entries. They reach the next
       field as its first entries, so field N+1 fails with an order error too.
     - serious
     - ``in_field_start`` marks a field's first entry. Entries without it are discarded while no field is open or
       an open field waits for its first entry, and an entry with it is held for the next field.
     - bench run +test=abort_recovery
   * - S2
     - A second commit while the handshake is open held ``pready`` low until the core acknowledged. A core in reset
       never acknowledges, so the APB bus hung.
     - serious
     - A commit while COMMIT_BUSY ends with ``pslverr`` and changes nothing. ``pready`` is low only in the APB reset.
     - bench run +test=apb
   * - S3
     - ``presetn`` clears the request while the core's synchronized request is still high. The held set, no longer
       protected, is reset or rewritten under the core's load, which takes defaults or a mix.
     - serious
     - The held set has no reset and is written only while the request and the synchronized acknowledge are both
       low. The acknowledge synchronizer on the APB side has no reset.
     - bench run +test=resets (``presetn`` during a pending load)
   * - S4
     - A ``fld_start`` in the first cycle after ``rst_n`` rises reaches a pending flag that the two-stage reset
       synchronizer still holds in reset, and it is lost.
     - serious
     - ``fld_start`` passes through three flops without reset, one more than the synchronizer, before the pending
       flag.
     - bench run +test=resets

   * - V1
     - The requirements set ``CANDIDATES`` by trial synthesis, nearest the estimate of about 31,000 cells, from 7
       to 11. The plan refused 7 and 8 because the median shared the lanes (R1), so the block was sized at 9 with
       46,893 cells, about 50% over.
     - serious
     - The resolver keeps max(9, ``CANDIDATES``) lanes, and only the weighed lanes have products. Trial synthesis
       at 7, 8 and 9 picks the nearest value.
     - the table of trial counts in the cell-count run record, and the elaboration check, which accepts 7 to 11
       and refuses 6 and 12
   * - V2
     - At 7 the nine lanes keep 36 distance units, nine sums and 36 comparators. Only 30 of 72 multipliers go,
       about 8,600 cells, so the block stays near 39,000 cells, not 31,000.
     - serious
     - The plan expects about 39,000 cells at 7 and 43,000 at 8, and the planned size is corrected to the measured
       count. Folding the products over two cycles stayed an area recovery for later, and is
       done since (F1 to F4).
     - the trial counts with the resolver's own count, recorded with their commit
   * - V3
     - A model that takes the first N window slots drops SW and SE from the median at 7, and its L4 candidates are
       own, parent, the four parent neighbors and one block above. For L4 block (2,3) with equal costs, own (40,0),
       L8 (1,1), (0,1), (1,0), (1,2) at (0,0), and L8 (2,1) and the L4 blocks above at (40,0), the plan's seven
       pick own and that model's seven pick the parent.
     - serious
     - Model, cases (each naming its ``CANDIDATES``) and RTL masks follow the lane table of the plan, with the
       near neighbors chosen by the block's quadrant.
     - the model's window checks (seen to fail on a planted set that ignores the quadrant), the V3 check in the
       model's tests, the bench's full set of runs at 7, and a short run at every legal value
   * - V4
     - At the field's edges the near neighbor clamps onto the parent. At L4 (0,0) the seven would be own and three
       copies of the parent.
     - minor
     - Where the near neighbor is clamped, the far neighbor on that axis takes its place.
     - the ``edge`` case, whose field resolves differently without the rule on either axis, in bench run
       +test=review and in the short runs of every value
   * - F1
     - At 8 the folded stage runs from the select register through a buffer tree of about 740 inputs, a 2:1 select,
       a 12 x 6 multiplier, a sum of 25 rows of partial products and a 21-bit adder. From the slow-corner Liberty,
       without wires or derate, that is 6.85 ns, over the 6.5 ns of logic that a stage may take.
     - serious
     - Each lane has its own copy of the select register, which drives about 90 inputs. With a single select, the
       first routed run of the fold (``fold-freeze``) measured 6.66 ns from the select's clock-to-output to the
       sum register, which met by +0.62 ns because the sum register's gated clock arrives later. The copies take
       the buffer tree of about 0.6 ns out of that path.
     - sign-off setup slack at the slow corner on the refrozen outline
   * - F2
     - At 8 each lane has seven products, four in the first cycle and three in the second, so its fourth multiplier
       has no product in the second cycle. If its select kept the first pair, that product would count twice. The
       L8 window (0,4) (0,16) (-16,16) (20,-16) (8,-12) (24,0) (16,-12) (-8,-12) with weights 2 63 8 63 13 13 13 1
       then ties lanes 3 and 6 at 4,712 and picks lane 3 instead of lane 6 (4,208).
     - minor
     - The plan states that such a multiplier gets a zero distance and weight in the second cycle, as the RTL does.
     - the resolver unit test (``make resolver``), which runs this window from 8 candidates up and checks every
       pick against the plan's rule, and its planted fault that repeats the idle multiplier's product
   * - F3
     - The plan's 640x360 arithmetic left "about 600" spare cycles after 1,264 for drains out of 2,160, which
       cannot both hold if the start-up waits take most of the remaining 896.
     - minor
     - The plan gives the measured ``field_cycles`` and the spare that follows from it.
     - the workload's ``field_cycles`` in ``make bench-built``
   * - F4
     - The trial of the reviewed plan put 8 nearest the estimate by 121 cells (1,874 above it against 1,995 below
       at 7). The logic outside the resolver, which did not change, synthesized 139 cells larger at 7 after the
       fold than in 1.0, so the margin is smaller than the variation between two syntheses of nearly the same RTL.
     - minor
     - The plan builds the value that the trial of the built RTL puts nearest the estimate. With the select
       copies of F1 that trial gives 29,250 cells at 7 and 33,118 at 8, so 7 is nearest by 368 cells and stays
       the built value. Both margins are recorded in the cell-count run record.
     - ``make trial``, recorded with its commit
   * - E1
     - In the planned edit the inverted mvx sign drives the selected input of the nine muxes of bits 29:21, a fanout
       of 9 against the limit of 8.
     - serious
     - The edit uses no inverted sign. Each limited bit is an a21o gate, (x AND NOT negative) OR positive, and the
       positive and not-negative terms come from a nor2b and a nand2b pair for each group of four or five bits. No
       new net drives more than five pins, and the sign nets drive six.
     - sign-off electrical check of the ECO (fanout, slew, capacitance), run ``eco-1.2``
   * - E2
     - One XOR of single drive for the eight mvy selects carries about 74 fF over 190 um, about 0.86 ns at the slow
       corner. With the mux and the added load on the sign net, out_data[13] would miss setup by about 0.2 ns.
     - serious
     - The overflow gates are of double drive and serve four or five bits each. A first ECO with one gate of single
       drive for all eight mvy bits missed by 0.05 ns in the flow's timing, and the script was changed before any
       release. Setup at the slow corner is +0.310 ns after the ECO, on a path through the new gates.
     - sign-off setup at the slow corner, run ``eco-1.2``
   * - E3
     - No case has a sent vector at or next to a limit. Every limited block in the cases has both components over
       the limit. An overflow test one bit off, one overflow flag for both components, the mvy gates on the mvx
       flag, or an off-by-one compare would pass every case.
     - serious
     - The patched generator writes a ``limits`` case with vectors at each limit, one past it, just inside it and at
       the field's extremes, each component alone and both at once, with both signs, and asserts that the case
       shows each of them. The bench runs it as ``+test=limits`` and checks the range of every sent block in every
       run.
     - bench run +test=limits, and ``make eco-limit-mutants`` (27 planted mutants of the limits, each caught)
   * - E4
     - Only the workload run sends limited blocks in the 1.1 bench, with ``out_ready`` always high, so no limited
       block waits in the FIFO and no reset meets one.
     - minor
     - +test=limits holds ``out_ready`` low until the FIFO and the output register hold nine limited blocks, and
       asserts ``rst_n`` alone while a limited block waits in the output register, then runs the field again. The
       bench's uniform fields stay in range, and the range check would fail one that was not.
     - bench run +test=limits
   * - E5
     - The released layout holds about 325,000 fill cells, so there are free sites only after the fill is removed,
       and refill could count as cells added and removed in the frozen comparison.
     - minor
     - The ECO removes the fill and the finish puts it back, as in the frozen flow. The frozen comparison leaves
       physical cells out, so only the 25 new gates count. Its start is the released layout's DEF, and it keeps
       ports, pins, pin order, outline, clock tree and placement, not the logic.
     - sign-off frozen check, run ``eco-1.2``: 25 cells added, 0 removed, 0 resized, 0 moved
   * - E6
     - Rerunning the frozen flow's repair round would resize and add cells over the whole block (with no edits it
       resized 11 cells and added 23 in release 1.1).
     - serious
     - The ECO is a script of its own. It locks every start cell and repairs nothing, and places only the new gates.
     - the script's counts and the frozen check, run ``eco-1.2``
   * - E7
     - The router may move neighbouring wires and clock trunks while it routes the changed nets, and hold at the
       fast corner has only 0.086 ns to spare.
     - minor
     - Only the touched nets lose their wires (46 of them). The router changed 13 more, and sign-off timed hold at
       the fast corner again on the routed ECO.
     - frozen ``nets_rerouted`` (59) and sign-off hold at the fast corner (+0.086 ns), run ``eco-1.2``
   * - E8
     - The interface notes and the plan's Data table give the full range on ``out_data``, so a bench written from
       them would flag 478 workload blocks.
     - minor
     - The interface notes (Output stream) and the plan (Data) give both ranges and which release sends which.
     - the range check of the patched bench, which fails on the 1.1 RTL with the 1.1 cases

   * - P1
     - Three flags that M2 would gate must also clear. With its gate open only on a load, ``store_write`` stays 1
       after the field's last entry (L4 row 89, column 159 at 640x360), so ``est4_1`` is written in every cycle
       and the 160 reads of that row's own estimates collide with the write. ``result_write`` likewise stays on
       ``res8_odd`` after L8 row 3, and ``window_valid`` stays 1 after the first block, so the sums lose their
       second half and every cycle writes a pick.
     - serious
     - Only the addresses, data and status fields are gated. ``store_write``, ``result_write`` and
       ``window_valid`` stay on the free clock.
     - locked bench with the single-port assertions, run ``power-1.3``; power check (reads and writes of every
       port exact)
   * - P2
     - Some M2 enables as first written were not the registers' own load conditions. A row walker steps three
       times after ``field_begin`` with no row event, so an enable of a restart or an advance leaves it at row -1
       and the field never ends. The held field count loads on each turn of its handshake (about every 19 cycles),
       so a gate that opens once a field would send the count one field late. The sequencer's row registers,
       gated by the ``row_load`` flop, would load one edge after the fetch samples them.
     - serious
     - Each enable is the register's own load condition: the walker's restart, room, advance or a walk step in
       the cycle before; the count handshake's turn for the held count; the idle row state with a job waiting for
       the row registers.
     - locked bench (fields back to back, short closes, order errors, ``rst_n`` in mid-field, field count reads),
       run ``power-1.3``; power check bounds
   * - P3
     - M5's routed clock skew is 198 ps, not the 177 ps of the tree stage, and that layout had none of the new
       gates, which move about 950 flops into gated branches.
     - serious
     - The plan gives the routed figure. The layout with the gates was built and signed off: skew 195 ps, port
       skew 105 ps, setup and hold met at both corners.
     - sign-off clocks and slack at both corners, run ``power-1.3``
   * - P4
     - A new gate on registers with an asynchronous reset, closed while the reset is low from the first cycle,
       leaves them without their reset values in the simulator.
     - minor
     - Every gate of M2 is also open while the synchronized core reset is low, as the APB staging gate already was.
     - four-state simulation, bench runs with resets, run ``power-1.3``
   * - P5
     - Figures of the plan were off: the target and the saving needed are counted from 37.97 and 38.05 mW, M5 alone
       saves 3.4 mW, the tree savings of M1 and M2 overlap M5's, the lowest read duty is 3.5%, and there are ten
       read ports, not eleven.
     - minor
     - The plan gives the measured figures and ten pin gates.
     - sign-off power of each step, run ``power-1.3``
   * - P6
     - Operand isolation of lanes 7 and 8 in their window registers would break L4 blocks, because lane 8 carries
       the parent's right neighbor into lane 1 and the left-lane copy.
     - minor
     - Isolation, if ever needed, goes to the distance units' inputs. It was not needed.
     - locked bench at seven candidates
   * - P7
     - The plan still gave one gate per resolver stage, window bank and APB group, and M5 changes the clock
       insertion delay at hand-off from about 2.5 to 1.4 ns without the integration notes saying so.
     - minor
     - The plan's test section lists every gate, and the integration notes give the new insertion delay and
       timing model.
     - views check on the release layout, run ``release-1.3``

   * - Q1
     - Built with nine to eleven candidates, the resolver has no median-only lanes and so no M7 gates, and the
       power check would fail its M7 row, which then matches no gate.
     - minor
     - The power check leaves the M7 rows out from nine candidates up.
     - power check at the built value; the rule stands in the script with its reason
   * - Q2
     - The plan said the power check shows the M7 gates open once per L16 block, but the check bounds them from
       above only, so a gate that never opens passes it.
     - minor
     - The plan says "at most once"; a gate that stays shut loses the median and fails the bench and the resolver
       unit test (seen on a copy with the edge 5 gate never enabled).
     - resolver unit test at every legal value, locked bench
   * - Q3
     - The plan's pipeline table did not show the median flag at edge 3, and gave 54 gates also where nine or more
       candidates leave M7 without gates.
     - minor
     - The pipeline table and the gate count say both.
     - none needed

   * - K1
     - The cost bits' D drivers are small AOI cells of the frozen netlist. With next[10] driving six OR gates and a
       buffer, its driver's delay rose from 0.216 to 0.716 ns (slew 0.54 ns), and with placement wires bit 9 kept
       +0.02 ns of slack. The cost flops of bits 0, 2 and 5 stand about 120 um west of the planned groups.
     - serious
     - One output group stands at the cost bits; next[10] drives two spare ``buf_4``, five OR gates each. The
       plan gives the real estimate (about +0.4 ns left).
     - run ``eco-1.4.1`` with sign-off's slack at both corners and the slack through each new gate
   * - K2
     - A spare flop whose clock pin is tied is listed by the layout program's timer as unclocked, and neither case
       analysis nor a disabled arc clears it, so sign-off's constraint check might fail on all 30.
     - serious
     - Kept as the plan asks (clock, reset and data tied). Sign-off's constraint check passes tied
       clock pins, in the early and the full runs. (Its early run failed once, on a first layout whose spare
       script had left the clock pins open; the pending rows added then were removed.) The placement stage and
       the own constraint check pass only where the unclocked pins are exactly the tied spare flops.
     - ``make check-constraints`` on the placed and routed layout, its fault test (a real flop without clock, a
       spare flop's clock open, a spare flop's reset untied); sign-off run ``spares-1.4``
   * - K3
     - The floorplan check's full-scan item fails on every plain flop, so the 30 plain spare flops fail it.
     - serious
     - The item takes as plain only the spare flops whose clock, reset and data sit on their group's tie nets.
     - floorplan check and its fault test (a plain flop outside the spares is still caught)
   * - K4
     - The flow's ECO stage runs design, setup and hold repair, detailed placement and diode repair, which add,
       resize and move cells, and reroutes only nets of changed cells.
     - serious
     - The 1.4.1 edit script has its own path with no repair, destroys the wires of the nets whose pins it
       changes, routes them incrementally with antenna bridges alone, and fails on any cell change or violation.
     - sign-off's frozen figures of run ``eco-1.4.1``; the run without edits leaves the layout byte-identical
   * - K5
     - No group had a free tie-low cell for bit 10, and the fullest tie net already had eight loads.
     - minor
     - Bit 10 joins the nearest spare tie net with fewer than eight loads; the edit script's query holds the limit.
     - sign-off's electrical check on the ECO
   * - K6
     - The plan gave 34 clock gates (54 in the netlist), a spare area of 5,600 um2 (6,615 um2) and the output
       register's point as the centroid of all output stream flops.
     - minor
     - Corrected in the plan.
     - none needed
   * - K7
     - A later fix that uses a spare flop connects its clock, which adds a sink that the frozen clock-tree check
       rejects, and the flop is not a scan flop.
     - minor
     - The plan says that such an ECO lists the flop as an exception of its frozen clock tree, with its reason,
       and that the flop stays out of the chains.
     - none in release 1.4.1, which uses no spare flop

Every cover named above has been run. The bench runs pass on the RTL, and on the synthesized and routed netlists
in the sign-off's gate-level simulation. The elaboration check accepts 7 to 11 candidates and refuses 6 and 12, and
the short runs pass at every legal value. The model's window checks fail on their planted set. The floorplan check
passes on the placed layout and fails on each of its planted faults. The trial counts are in the cell-count run
record, and the sign-off runs are recorded in ``runs/``. For F1 to F4, the resolver unit test passes at every legal
value and fails on its two planted faults, the bench at the built value passes with the ``widest`` and ``equal``
cases, and sign-off timed the folded stages on the refrozen layout (run ``closure-1.1``). The bench first missed S1 after a short close, because its
estimator dropped the aborted field's leftovers. With every leftover still offered, +test=abort_recovery failed on
the RTL, and it passes since the input drops unmarked entries while a new field waits for its first entry. For E1 to E8, the ECO's
checks in ``make signoff`` ran on the ECO's layout and the patched copy of the sources (run ``eco-1.2``). The
reviewer also found the arithmetic right for every mvx and mvy value, the clock gate and the scan mux untouched,
no internal reader of the output register, and hold on the new paths 0.26 to 0.32 ns at the fast corner before the
edit, which the new gates can only lengthen. For K1 to K7, sign-off passed the layout with spares (run
``spares-1.4``) and the ECO (run ``eco-1.4.1``, +0.748 ns through the new gates, 0 cells added, removed, moved or
resized, 31 nets rerouted, fanout within the limit on every net), the constraint check and the floorplan check
passed on both layouts and failed on each of their planted faults, and the edit script without its edits left
release 1.4's DEF and netlist byte-identical.

UHD derivative
--------------

The derivative ``edelweiss_uhd`` and the re-spin that folds the cost limit into the RTL were reviewed twice before
the RTL changed. U1 to U4 come from the review of the derivative's first plan. W1 to W8 and the slips S5 and S6
come from a second reviewer with no part in the plan, who got the requirements, the derivative's requirements and
the whole plan, read the interface and memories notes and the kit's SRAM LEF and Liberty views, recomputed the
figures from them, and ran nothing else.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - With the limits in the RTL, ``make signoff`` would rebuild ``edelweiss`` with them and then apply the ECO's
       patch to a copy that already holds every hunk, so the ECO level could never pass. Keeping the patch without
       the frozen sources leaves an edit script for a database that make no longer builds.
     - serious
     - The folding is a re-spin. The ECO's patch, edit script, rules and configuration leave the main branch,
       commit 0be67db rebuilds release 1.4.1, and the re-spun ``edelweiss`` is signed off again on its frozen
       outline, pins and macros.
     - the bench at ``edelweiss`` with the 1.4.1 cases; ``make signoff`` at both levels
   * - U2
     - The first plan said that a second commit waits with ``pready`` low until the core acknowledges, which is
       only between fields: 13.8 ms of wait states at 2160p, and no end while ``rst_n`` is held low.
     - minor
     - None in the design, which ends such a commit with ``pslverr`` and no effect. The plan and the interface
       notes say so, and give the outcome of a commit while ``rst_n`` is low.
     - the bench's APB cases at both levels: a commit while COMMIT_BUSY is high and a commit while ``rst_n`` is
       held low
   * - U3
     - With a second level, one ``make signoff`` fails while the derivative misses, and a README with one status
       line would call the released block unsigned.
     - minor
     - The README gives each level's stage and run apart. Release 1.4.1 stays signed off at its commit, and
       release 2.0 is the first commit at which both levels pass in one run.
     - the README's status at every landing
   * - U4
     - The frame time of a 30 Hz source was given as 33.37 ms, which is that of 29.97 Hz.
     - minor
     - 33.33 ms. Two fields at the bound (29.1 ms) fit either way.
     - none needed
   * - W1
     - Seven was nearer the 31,000-cell estimate than eight by only 368 cells on ``edelweiss``. At 10.101 ns both
       counts may shrink, and 1.6% less at each would make eight the nearer value. The plan had no path for that:
       at eight the candidates, the cases, the read counts and the power measures differ.
     - serious
     - Trial synthesis at 7 and 8 with the derivative's own constraints comes first. The function is that of
       release 1.4.1 at the level's own ``CANDIDATES``, and cases, read counts and power are taken at the built
       value.
     - the trial's record with both counts at 10.101 ns; the bench and the power check at the built value
   * - W2
     - No planned case reaches the top bits of the widened row arithmetic. The step index reaches 258 only near
       1,024 rows, and the L16 row compare at 256 likewise, so a counter one bit too narrow wraps unseen. The same
       gap stands at 512 rows on ``edelweiss``.
     - serious
     - Each level gets its tallest narrow field (16 x 1,024 and 16 x 512) and its widest short field (1,024 x 8
       and 512 x 8).
     - the bench at both levels on RTL and netlists; sign-off's mutants
   * - W3
     - The re-spun ``edelweiss`` is shown equal to release 1.4.1 only on cases. A width written from
       ``MAX_BLOCKS`` one bit too narrow would wrap only at 512.
     - minor
     - W2's cases at 512, and the register-point proof of the re-spun netlist against its own RTL.
     - the bench at ``edelweiss``; the register-point proof
   * - W4
     - With the limit in the RTL, ``out_data[10]`` has a constant 0 at its D and as its reset value, so synthesis
       drops its flop and a tie cell drives the port. The notes said every ``out_data`` bit comes from a flop, and
       the timing model and the scan chains change against release 1.4.1.
     - minor
     - None needed in the design. Synthesis keeps every register of the RTL, so the flop stays with its D tied
       low, the port comes from a flop, and its arc and scan place stay. The plan says so.
     - the bench's bit-10 check in every run at both levels; the flop in the synthesized netlist of run
       ``respin-2.0``
   * - W5
     - The 562 spares of ``edelweiss`` exceed 2% of a derivative that synthesizes under 28,100 cells.
     - minor
     - The derivative's spares are sized from its own synthesized count.
     - the floorplan check's spare share, 1 to 2% of the level's count
   * - W6
     - The new top parameters had no elaboration check: a ``MAX_BLOCKS`` of 768 or 2,048 has no wrapper, and a
       reset geometry outside the legal range would be accepted.
     - minor
     - Elaboration refuses ``MAX_BLOCKS`` other than 512 and 1,024 and a reset geometry outside the legal range.
     - the elaboration check, seen to refuse the bad values
   * - W7
     - The interface notes described ``edelweiss`` alone, so a bench written from them would expect ``pslverr``
       on a WIDTH of 1,000, which the derivative accepts.
     - minor
     - The interface notes give each level's clock, field widths, ranges, reset values and rate figures.
     - the derivative's APB cases, written from the notes
   * - W8
     - A bench case at the reset geometry of 960 x 540 would take 1,360,800 cycles, 35 times the largest case, on
       RTL, netlists and every mutant. The 2160p and 1080p runs had no stated measurement, and nothing said that
       ``make signoff`` runs them.
     - minor
     - The bench checks the reset geometry by reading it back. The 2160p and 1080p fields are measured by the
       project's rate script like ``field_cycles``, failing on 1,440,000 and 360,000, and ``make signoff`` runs it.
     - the rate script, seen to fail once on a lowered bound; from release 2.1 also the whole field at the
       reset geometry with output stalls, in the same script
   * - S5
     - The slow-corner clock-to-output of the 1024-word macros was quoted from the rising arcs only. The falling
       arcs start at 7.14 ns (1P) and 7.30 ns (2P).
     - minor
     - Corrected in the plan. The maxima (7.55 and 7.71 ns, 8.10 ns derated) and the 1.75 ns budget stand.
     - none needed
   * - S6
     - The room above ``res4_above`` was given without the macro's own 10 um keep-out: 216 um of rows remain, not
       227 um.
     - minor
     - Corrected in the plan.
     - the floorplan check on the derivative's placed layout

The reviewer found these parts to hold: the macro sizes and areas against the LEF views, the store depths and
address widths, the 1024-word read budget at 99 MHz, the five port budgets, the rate at 2160p (79,200 spare cycles
against at most about 9,000 for drains and start-up), the rows' and rotated macros' fit, the pin counts on each
edge, the crossings at 99 MHz, and the plausibility of the power goal.

Every cover named for U1 to U4 and W1 to W8 has been run. The bench runs at both levels on the RTL and, in
sign-off's gate-level simulation, on both levels' synthesized and routed netlists (runs ``respin-2.0`` and
``uhd-rtl-freeze``). The trial synthesis at 7 and 8 with the derivative's constraints kept seven (run
``uhd-trial``). The tallest and widest fields of each level are in the geometry run. The elaboration check refuses
``MAX_BLOCKS`` of 256, 768 and 2,048 and each reset geometry one past its limit, and failed on 2,048 with its check
removed from a copy. The floorplan check holds the spare share to 1 to 2% of each level's synthesized count (1.93%
and 1.62%) and caught its planted fault. The field script held the derivative's 2160p and 1080p fields to their
bounds and failed on an RTL copy that took 1,754,317 cycles at 2160p. From release 2.1 it also runs the whole
field at the reset geometry of each level with output stalls, 1,458,911 cycles at the derivative and
bit-identical to the model (run ``release-2.1``). The register-point proof covered every
register bit of both routed netlists, and the synthesized netlists of both levels keep the flop of
``out_data[10]``.

Field logic after release 2.1
-----------------------------

After release 2.1, cases worked through the field logic against the interface notes showed three ways to lose
every later field (H1 to H3), and the constraints were found to leave ``scan_en`` untimed in sign-off (H4). The
change that mends H1 to H3 was reviewed before it landed by a reviewer with no part in it, who got the
requirements, the plan, the interface notes with the change and the RTL diff, and worked strobes and first entries
at every relative offset through the RTL cycle by cycle in a simulation of the 16 x 8 geometry. J1 to J3 came out
of it, and the change was mended before it landed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - An entry with ``in_field_start`` set but ``in_level`` 1 or 2, or without ``in_row_start``, is held while
       no field is open. Every later strobe opens a field that fails its order check on that entry at once, until
       ``rst_n``.
     - serious
     - Only an entry that can open a field (L16, ``in_row_start``, ``in_field_start``) is held. Any other entry
       with ``in_field_start`` is discarded, with an order error inside a field.
     - bench run +test=fields (the first-entry test at its end), +test=first_entry
   * - H2
     - Strobes at edges E and E+2 to E+4 on an idle core: the pending flag clears when the open is decided, but
       the field's input opens three cycles later, so the second strobe is pending again. A whole field runs and
       then an extra field opens with no strobe.
     - serious
     - A strobe that reaches the pending flag while the field is being opened is merged with it. The interface
       notes give the edge at which a field opens.
     - +test=fields (the merged-strobe test), +test=merged_strobes
   * - H3
     - A strobe that no entries follow, or one kept through a core reset, opens a field that waits. It takes the
       next field's first entry, sent with that field's strobe, and the strobe then closes it short. The next
       field waits in turn, and every later field is lost.
     - serious
     - A waiting field takes a first entry only after four cycles at the input and not while a strobe sampled at
       most four edges after the entry is in the strobe flops. Such a strobe closes the waiting field short,
       empty, and the entry opens the next field. The estimator's first entry comes at most four edges ahead of
       its strobe.
     - +test=fields (the waiting-field test), +test=waiting_field
   * - H4
     - Sign-off holds ``scan_en`` at 0 in ``func`` and at 1 in ``shift``, so no path from it (scan enables, clock
       gate test enables, the macro enable gates) has a signed-off setup or hold figure.
     - serious
     - The ``shift`` constraints leave ``scan_en`` free and give it 40% of the shift period against both clocks.
       Capture paths are then timed at the shift period too.
     - sign-off slack, clocks and sdc in ``shift`` at both levels
   * - J1
     - After a normal end the open waited for the pipeline timer, 12 cycles after the last block's issue, so the
       field opened 4 to 6 edges after ``fld_done`` and 4 to 16 after an order error. The outcome of a strobe near
       ``fld_done`` did not follow from the ports.
     - serious
     - ``fld_done`` of a field that ended normally empties the timer, and an aborted field sends ``fld_done`` only
       when its last op has passed the pipeline. A field opens at the fourth edge after ``fld_done``, and at the
       seventh after its own strobe if that is later.
     - +test=merged_strobes (third strobe 0 to 3 edges after ``fld_done``)
   * - J2
     - A commit that completed 8 cycles after an aborted field's ``fld_done`` still applied to the field that
       opened next, against the notes' four-cycle rule.
     - minor
     - Mended by J1's fix, since the open is decided at the edge after ``fld_done``.
     - none beyond J1's
   * - J3
     - The notes said that a strobe that no entries follow costs no other field, but it still closes a field that
       is taking entries.
     - minor
     - The notes say that it costs no later field.
     - none needed

Every cover named for H1 to H4 and J1 has been run. The three field tests failed on the RTL of release 2.1 at
both levels and pass on the mended RTL at seeds 1 to 20, alone and in the ``fields`` run, and the sign-off runs of
both levels timed ``scan_en`` in ``shift`` (run ``field-logic``). On the change as reviewed, the reviewer also found the 16 x 8 cases of
order errors meeting strobes, strobes next to the last entry, strobes around ``rst_n``, and the sustained
workload's cycle count unchanged by the change. The UHD level, the four-state run and the 17-cycle bound on
``fld_done`` were not part of the review.
