Run power-1.3: power recovery to 27.86 mW
=============================================

Release 1.3 must draw at most 34.2 mW on the sustained workload at the typical corner, 10% under release 1.2's
37.97 mW, with the function, rate, ports, registers and outline of release 1.2. The starting point was the 1.2
function laid out from RTL (run ``baseline-1.3``, 38.05 mW), and run ``power-baseline-1.3`` showed where its
power went. The plan's power recovery lists the measures, and the review before the RTL (P1 to P7, Q1 to Q3 for
M7) is in the design review table. This record follows the measures from placement to sign-off.

The final run is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from an empty build folder, on a checkout whose
sources, constraints, flow, tests and sign-off configuration are those of commit df75b90 (its tree differs only in
three documents). It gave SIGNOFF PASS with the power goal, and every own script passed, the power check among
them. The whole run took 36 minutes.

::

   PASS  goals        6 of 6 items passed, 0 s
   figures: ... power_mw=27.862 period_ns=8.4175 setup_slack_ns=0.91139 hold_slack_ns=0.067726 ...
   SIGNOFF PASS edelweiss: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   power check: PASS, 89 items
   PASS: all 5585 points proven, none undecided

Measures, step by step
----------------------

Each step was laid out by the flow's scripts from synthesis on and signed off by the sign-off command's slack,
clocks, electrical, corners and power checks (the last two steps by the whole sign-off, ``make signoff``). The
placement column is our own estimate at the placed stage: the sign-off's workload activity of that step's netlist,
the typical Liberty, placement wire estimates and an ideal clock with a 70 ps edge. It shows what the RTL measures
do before the tree exists. M5 acts on the tree, so its placement is the baseline's.

.. list-table::
   :header-rows: 1

   * - Step
     - Run
     - Placed (mW, estimate)
     - Signed off (mW)
     - Clock, sequential, combinational, macro (mW)
     - Setup, hold slow, hold fast (ns)
   * - baseline, the 1.2 function from RTL
     - ``baseline-1.3``
     - 30.7
     - 38.05
     - 8.36, 11.80, 6.25, 11.63
     - +0.805, +0.324, +0.103
   * - M5, clock tree alone
     - ``power-m5``
     - 30.7
     - 34.59
     - 4.98, 11.80, 6.18, 11.63
     - +0.886, +0.267, +0.073
   * - M1, M2, M3 and M5
     - ``power-1.3a``
     - 26.0
     - 29.29
     - 4.22, 8.25, 6.09, 10.72
     - +0.828, +0.317, +0.103
   * - M1, M2, M3, M5 and M7
     - ``power-1.3``
     - 25.1
     - 27.86
     - 3.69, 7.45, 6.01, 10.72
     - +0.911, +0.259, +0.068

Step by step the sign-off figure fell by 3.45 mW for the tree (M5), 5.31 mW for the clock gates and the skipped
coarse-row reads (M1 to M3), and 1.42 mW for the median lanes (M7), 10.18 mW in all, or 26.8% of the
baseline. The placed estimate of M1 to M3 was 4.7 mW and the signed-off saving 5.3 mW, because the gated
registers also take their leaves of the clock tree with them.

- M5. At the tree stage on the baseline placement, without the forced 151 um buffer distance the tree had 8
  levels and 582 buffers instead of 21 and 908, and the estimated clock network power fell from 8.9 to 5.8 mW. Aiming
  the leaves at 140 ps of slew at the slow corner took it to 5.5 mW (the libraries' own aim gave 92 ps). Run
  ``power-m5`` then routed it and signed it off: clock network 8.36 to 4.98 mW, clock skew 153 to 198 ps (the
  tree is given 200 ps), setup slack 81 ps better. The flow's hold repair added 339 buffers on that layout where
  it had added 1,143 on the baseline's, most of the difference at global route (139 against 922).
- M1 to M3. 26 clock gates and 12 flops, 29,184 to 29,038 cells after synthesis. Sequential power fell from 11.80
  to 8.25 mW, and the macros from 11.63 to 10.72 mW (res16 and res8 read a third less during L8 and L4).
- M7. Two gates and one flop; the median-only lanes' 338 registers load in 2.4% of the cycles instead of 48%.

Where the power goes now
------------------------

Sign-off's per-instance power summed by unit and kind by ``scripts/power_breakdown.py`` (combinational cells
counted with the unit of the registers they feed), run ``baseline-1.3`` beside run ``power-1.3``:

.. list-table::
   :header-rows: 1

   * - Unit or kind
     - Cells, baseline
     - mW, baseline
     - Cells, 1.3
     - mW, 1.3
   * - clock tree buffers
     - 965
     - 8.246
     - 688
     - 3.474
   * - ``u_resolver`` (registers and the logic they capture)
     - 19,101
     - 7.984
     - 19,113
     - 7.098
   * - ``u_row_fetch``
     - 2,842
     - 4.487
     - 3,741
     - 3.200
   * - ``u_input_stream``
     - 1,329
     - 1.402
     - 1,314
     - 0.727
   * - ``u_level_sequencer``
     - 1,392
     - 1.045
     - 1,416
     - 0.322
   * - ``u_weight_table``
     - 288
     - 0.492
     - 140
     - 0.000
   * - ``u_output_stream``
     - 2,046
     - 0.414
     - 1,147
     - 0.284
   * - ``u_apb_registers``
     - 948
     - 0.409
     - 921
     - 0.150
   * - reset synchronizers
     - 4
     - 0.014
     - 4
     - 0.014
   * - other repair buffers
     - 5,488
     - 1.646
     - 4,821
     - 1.585
   * - hold buffers
     - 1,148
     - 0.156
     - 278
     - 0.072
   * - clock gates
     - 26
     - 0.117
     - 54
     - 0.216
   * - macros (ten)
     - 10
     - 11.632
     - 10
     - 10.719
   * - total
     - 
     - 38.047
     - 
     - 27.862

Macro ports on the workload (39,064 ``clk`` cycles), from sign-off's activity and power table. A macro's power
covers both its ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Enabled cycles, baseline
     - Enabled cycles, 1.3
     - Macro power, baseline (mW)
     - Macro power, 1.3 (mW)
   * - ``est16_even`` A
     - 1,956
     - 1,956
     - 0.248
     - 0.245
   * - ``est16_odd`` A
     - 1,793
     - 1,793
     - 0.236
     - 0.233
   * - ``est4_0`` A
     - 14,400
     - 14,400
     - 1.518
     - 1.516
   * - ``est4_1`` A
     - 14,400
     - 14,400
     - 1.518
     - 1.516
   * - ``est8`` A
     - 7,200
     - 7,200
     - 0.841
     - 0.838
   * - ``res16_even`` A
     - 3,303
     - 2,303
     - 0.310
     - 0.232
   * - ``res16_odd`` A
     - 3,062
     - 2,262
     - 0.292
     - 0.229
   * - ``res4_above`` A
     - 14,400
     - 14,400
     - 3.511
     - 3.511
   * - ``res4_above`` B
     - 14,329
     - 14,329
     - with port A
     - with port A
   * - ``res8_even`` A
     - 14,708
     - 10,868
     - 1.608
     - 1.204
   * - ``res8_odd`` A
     - 14,146
     - 10,786
     - 1.550
     - 1.196


Flops by clock: in the baseline 1,229 of the 3,366 ``clk`` flops were clocked on every edge (63% behind a gate),
in release 1.3 296 of 3,379 (91% behind a gate). The 266 ``pclk`` flops are unchanged, 232 of them gated. The 296
that remain free-running are the stage valids, the write and valid flags that must clear, the fetch's control
pipeline and read addresses, the input's pin register, the synchronizers and the pipeline timer.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``baseline-1.3``
     - ``power-1.3``
   * - Setup slack, func, slow
     - +0.805 ns
     - +0.911 ns
   * - Setup slack, func, typical and fast
     - +1.888 and +2.182 ns
     - +2.181 and +2.366 ns
   * - Hold slack, slow, typical, fast
     - +0.324, +0.186, +0.103 ns
     - +0.259, +0.142, +0.068 ns
   * - Shift setup slack, slow
     - +7.385 ns
     - +7.569 ns
   * - Clock arrival at the registers, slow
     - 2.58 ns
     - 1.47 ns
   * - Clock skew, port skew, clock slew (typical)
     - 153 ps, 80 ps, 61 ps
     - 179 ps, 118 ps, 65 ps
   * - Cells after synthesis
     - 29,184
     - 28,990
   * - Cells placed and routed
     - 36,830
     - 34,891
   * - Hold buffers
     - 1,148
     - 278
   * - Clock tree buffers
     - 965
     - 688
   * - Cell area
     - 551,743 um2
     - 533,047 um2
   * - Utilization
     - 50.3%
     - 49.6%
   * - Wire length
     - 2,293,758 um
     - 2,282,997 um
   * - Static IR drop
     - 0.37 mV
     - 0.52 mV
   * - field_cycles, mutants
     - 38,839, 29/30 and 16/20
     - 38,839, 29/30 and 16/20

What failed or was not taken
----------------------------

- M4 (read and write enables of the macros following the memory enable) saved about 0.3 mW in the kit's model,
  and was laid out once with M1 to M3. Sign-off's power then gave 25.44 mW with 3.75 mW in the macros, where the
  macros' accesses come to about 10 mW. It weighs the model's access states by the enable pins' duties as if they
  were independent, and a read enable derived from the memory enable breaks that. The wrappers keep the read
  enable as the inverse of the write enable, so the figure is computed as it was for release 1.2. The same
  weighting makes sign-off's macro figure differ from the access count even so (est4_0: 7,200 reads and 7,200
  writes on the workload come to about 1.7 mW by the model's energies, and sign-off gives 1.5 mW); this is listed
  as open in the README.
- M6. Hold repair with sign-off's per-input timing removed 6 to 12 of 1,148 hold buffers (run
  ``power-baseline-1.3``). Sizing down every path with slack after the tree, with 0.4 ns kept, saved 0.1 mW at
  the tree stage for 0.3 ns of setup slack. Neither was taken.
- Tree trials that were not taken: adding ``sg13g2_buf_2`` to the tree's cells, with and without the forced
  distance (5.9 and 7.9 mW at the tree stage, skew 190 ps without it), and a load ratio of 1.0 instead of the
  slew aim (5.4 mW, as the slew aim, with more spread in the repair).
- The first placed estimate propagated an unbuilt clock net, whose slow edge put 60 mW into the flops. The
  placed figures above use an ideal clock.
- Gate enables are timed at the slow corner inside sign-off's slack check; no path through a gate enable is among
  the worst.

After this run
--------------

The integration notes' review of this layout found that the pin placer had placed the signal pins again for the
new netlist: 144 of the 178 moved along their edges, within the reserved spans, so the chip's wiring to the block
would have changed. The floorplan now places every pin from a table written from release 1.2's routed DEF
(commit 67e316f), and the placed DEF has the pins of release 1.2 exactly. The release run is the first layout with
them, and gave 27.91 mW, setup +0.965 ns and hold +0.280 / +0.089 ns (release record of 1.3), within 0.05 mW and
60 ps of this run.

Not run: glitch power (sign-off's activity comes from a simulation without cell delays), power at other
geometries or with stalls, and power at the slow and fast corners.
