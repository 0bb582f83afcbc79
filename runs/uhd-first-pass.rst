UHD derivative, first full pass (run uhd-first-pass)
====================================================

Run ``uhd-first-pass`` took ``edelweiss_uhd`` from the placed trial netlist through the clock tree, routing, the
flow's repair round, fill, the GDS merge and the hand-off views, on the provisional outline (core 2,430.24 x
1,519.56 um), with the RTL of commit 935cc58 and the flow of commit 57b60e7, at four threads
(``make finish views DESIGN=edelweiss_uhd``). Feed points for static IR drop were written from its routed DEF
(``make feed-points DESIGN=edelweiss_uhd``). Then ``signoff run signoff/edelweiss_uhd.toml -j 8`` ran every check
of the command in both modes at both corners.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 223 s
   PASS  gatesim      24 of 24 items passed, 755 s
   PASS  mutants      2 of 2 items passed, 1166 s
   PASS  ir           2 of 2 items passed, 1374 s
   PASS  lvs          12 of 12 items passed, 1743 s
   PASS  drc          3 of 3 items passed, 1967 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for edelweiss_uhd: run once with --record, and commit it
   SIGNOFF FAIL edelweiss_uhd (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check of the layout passed on the first pass. The only miss was ``record``, because no figures of the
derivative had been recorded yet. It is not a fault of the layout, and the first recorded run (run
``uhd-rtl-freeze``) cures it, so no row went to the pending list.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own timing)
     - Setup WNS (ns)
     - Hold slow / fast (ns)
     - Cells
     - Cell area (um2)
     - Utilization
   * - place
     - +1.680
     - -0.377 / -0.161 (before repair)
     - 34,214
     - 522,965
     - 48.9%
   * - clock tree
     - +1.588
     - +0.211 / +0.031
     - 34,940
     - 539,330
     - 49.4%
   * - global route
     - +1.553
     - +0.209 / +0.053
     - 35,423
     - 542,800
     - 49.5%
   * - detailed route, repair round
     - +1.567
     - +0.205 / +0.051
     - 35,459
     - 543,072
     - 49.5%

Global routing had no overflow left after its passes, the router left 0 violations and 0 antenna violations, and
TNS is 0 at every stage.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``uhd-first-pass``
   * - setup slack, func, slow / typical / fast
     - +1.659 / +2.348 / +2.715 ns
   * - hold slack, func, slow / typical / fast
     - +0.293 / +0.167 / +0.086 ns
   * - setup slack, shift, slow
     - +7.695 ns
   * - clock skew, port skew, clock latency (slow)
     - 177 ps, 65 ps, 1.517 ns
   * - static IR drop, VDD / VSS
     - 0.026% (0.309 mV) / 0.021% (0.247 mV), limit 3%
   * - power on the sustained workload, typical corner
     - 26.38 mW (goal 34.2 mW)
   * - wire length, vias
     - 2,364,617 um, 266,478
   * - DRC, LVS
     - 0 violations, clean (SRAMs black boxes, without the kit's extra rules and density)
   * - coverage, mutants
     - 100% of lines and 99.8% of branches; 27 of 30 and 18 of 20 caught
   * - RTL comparison
     - pass; 292 of 12,897 compare points rest on 20,000 random cycles

Power by class and by macro, from ``scripts/power_breakdown.py --level edelweiss_uhd`` on the run's power table
and activity (39,039 ``clk`` cycles of the workload):

.. list-table::
   :header-rows: 1

   * - Class
     - mW
   * - clock network
     - 3.11
   * - sequential
     - 6.31
   * - combinational
     - 5.08
   * - macros
     - 11.87
   * - total (internal 20.80, switching 5.57, leakage 0.01)
     - 26.38

.. list-table::
   :header-rows: 1

   * - Macro
     - mW
   * - ``res4_above`` (2P 1024x32)
     - 3.98
   * - ``est4_0``, ``est4_1`` (1P 1024x32)
     - 1.66 each
   * - ``res8_even``, ``res8_odd`` (1P 1024x32)
     - 1.33, 1.32
   * - ``est8`` (1P 1024x32)
     - 0.91
   * - ``est16_even``, ``est16_odd``, ``res16_even``, ``res16_odd`` (1P 512x32)
     - 0.26, 0.24, 0.25, 0.25

The derivative draws 1.5 mW less than ``edelweiss`` (27.86 mW in run ``respin-pre``) because its clock is 17%
slower, although its 1024-word macros take 1.15 mW more.

The cell area of this first routed run, 543,072 um2 without fill, sets the derivative's frozen outline (run
``uhd-rtl-freeze``).
