Closure on the refrozen outline (run closure-1.1)
=================================================

We ran ``make signoff SIGNOFF_FLAGS=--record`` with 8 threads on commit 182e794, in the working build folder,
whose stages and views were current for that commit, so nothing was rebuilt. It ran the whole sign-off and every
own script. The sign-off part took 18 minutes.

Verdict
-------

.. code-block:: text

   OPEN  goals        6 of 7 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN edelweiss (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels,
   faults, record

The one open item is the locked goal ``die_area_um2/min``, which still names the 1.0 die (at least 2,965,000
um2) while the refrozen die is 2,728,959 um2. It stands in ``signoff/pending``. The project's own goal
``die_area_refrozen_um2`` passed. Every own script passed:

.. code-block:: text

   scan shift: PASS, 3632 scan flops on 8 chains
   four-state run: PASS, every control output known in every cycle after reset
   FIGURE hd_field_cycles 343294
   FLOORPLAN CHECK PASS
   VIEWS CHECK PASS
   short runs: PASS at every legal value
   bench at the built value: PASS, 13 runs at CANDIDATES 7
   PASS: all 5488 points proven, none undecided

Lines from the report:

.. code-block:: text

   setup/func/slow_1p08V_125C | 0.53392 ns, res4_above.u_macro/B_DOUT[30] to u_row_fetch.above_pin[30]
   hold/func/slow_1p08V_125C  | 0.32225 ns, u_row_fetch.g_window[0].entry[20] to g_window[1].entry[17]/SCD
   hold/func/fast_1p32V_m40C  | 0.086293 ns, scan_in[7] to u_apb_registers.staging_height[6]/SCD
   setup/shift/slow_1p08V_125C (outputs) | 7.5234 ns, paddr[3] to prdata[4]
   total | 37.97 mW on the run test=workload, mode func, corner typ_1p20V_25C
   drop/VDD | 0.039417 % (at most 3), 0.473 mV
   drop/VSS | 0.037833 % (at most 3), 0.454 mV
   cells | 28311 cells (at most 93000), buffers and ties aside
   mutants all 29 of 30, control 15 of 20; coverage lines 974 of 974, branches 440 of 440
   rtl | not a full proof: 276 of 12674 compare points rest on 20000 random cycles
   drc 0, lvs clean (361,745 instances, 37,270 nets, 180 ports compared)

The worst setup path is now the read of ``res4_above`` into its pin register, as in the plan's budget for the
2P macro. The folded stages of the resolver are not among the worst. The ECO round of the flow, run on this
layout as its own stage (``flow/eco.tcl``), found 1 slew and 4 capacitance violations (5 cells resized, 1 buffer),
then added 22 hold buffers and resized 6 cells with its margin, routed 21 nets again and put 3 antenna jumpers in:
23 cells added, 11 resized, 0 router violations left.

Before and after
----------------

================================  ======================  ======================
figure                            release 1.0             closure-1.1
================================  ======================  ======================
cells after synthesis             36,957                  29,240
cells after routing               44,889                  36,816
cell area (um2)                   657,466                 550,226
die area (um2)                    2,965,140               2,728,959
power, workload, typical (mW)     38.4                    38.0
setup slack, func, slow (ns)      +0.576                  +0.534
hold slack, slow (ns)             +0.279                  +0.322
hold slack, fast (ns)             +0.084                  +0.086
setup slack, shift, slow (ns)     +7.667                  +7.523
field_cycles (640x360)            38,839                  38,839
1080p field cycles                343,294                 343,294
static IR drop, worse rail        0.03%                   0.04%
register points proved            6,090                   5,488
================================  ======================  ======================

Power fell by only 1%, although a sixth of the cells went. The folded multipliers switch in both cycles of a
block where 1.0's worked in one, and the macros (11.6 mW) and the clock (8.4 mW) did not change much.

Not run here: ``signoff run --release`` (the release bars, which allow nothing pending). Run separately after it,
on the same build or commit:

- ``make test-equivalence-routed``: a copy of the routed netlist with one gate in the fan-in of
  ``u_resolver.sum[0]`` changed from xnor to xor does not pass the register-point proof (verdict inconclusive with
  all 5,488 points undecided and the changed gate named as a suspect), 9 minutes.
- ``make test-resolver`` and ``make test-bench-built``: each planted fault of the resolver unit test is caught at
  7 and 8, and the RTL copy with a slot's weight from the other cycle fails all 13 runs of the bench at the built
  value.
- CI from a clean clone of commit 994f329 with an empty HOME: passed in 5 minutes 41 seconds.
- ``closure-1.1-clean``: ``make signoff`` in a fresh clone of commit 5ac7f42 with an empty build folder and an
  empty HOME, 24 minutes. It rebuilt every stage and gave the same verdict (SIGNOFF OPEN on the same goal, the
  record check passing 17 of 17 against this run's figures) and the same figures, the simulation time aside
  (276 of 12,674 compare points again on random cycles). Every own script passed.
