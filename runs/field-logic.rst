Field logic and scan enable timing (run field-logic)
===================================================

Cases worked through the field logic of release 2.1 against the interface notes showed three ways to lose every
later field, and the constraints left ``scan_en`` untimed in sign-off (design review, H1 to H4). The RTL of both
levels changed in the input stream and the level sequencer (commit 0dda5d5), the ``shift`` constraints of both
levels now time ``scan_en`` (commit 00518e3), and both levels were laid out again from synthesis on their frozen
outlines, pins, macros and spare plans. Both give SIGNOFF PASS with every own script (commit c7eedb9).

Causes and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 47 47

   * - Case
     - Cause in release 2.1
     - Change
   * - H1
     - With no field open the input kept every entry with ``in_field_start``, whatever its level and row start,
       and after an order error it kept it again. The order check refused it as every later field's first entry.
     - Only an entry that can open a field (L16, ``in_row_start``, ``in_field_start``) is held. Any other is
       taken and dropped, with an order error inside a field.
   * - H2
     - The pending flag cleared at the open decision, and the field's input opened three edges later. A strobe
       reaching the flag in those edges set it again.
     - Such a strobe is merged. A strobe sampled up to the third edge before the opening edge is merged, and a
       later one closes the field short.
   * - H3
     - The strobe passes three flops before it can close a field, while the input writes a first entry one edge
       after its transfer. A field waiting for its first entry took the next field's, and that field's strobe
       then closed it short. The next field waited in turn.
     - A waiting field takes a first entry after four cycles at the head, and not while the strobe flops hold a
       strobe sampled at most four edges after the entry arrived (three flops for the entry's age). Such a strobe
       closes the waiting field short, empty, and the entry opens the next field.
   * - H4
     - ``func`` held ``scan_en`` at 0 and ``shift`` at 1 by case analysis.
     - ``shift`` leaves it free, with 40% of 50 ns against ``clk`` and against ``pclk`` and the hold check. The
       comment in both ``func`` files that called it static between modes and timed in ``shift`` is corrected.

The change was reviewed before it landed by a reviewer with no part in it (design review, J1 to J3), who worked
the cases through the RTL in a 16 x 8 simulation. J1 showed that the open also waited for the pipeline timer, 12
cycles after the last block's issue, so a field opened 4 to 6 edges after ``fld_done`` after a normal end and up
to 16 after an order error, and the outcome of a strobe near ``fld_done`` did not follow from the ports. The timer
is now emptied by the ``fld_done`` of a normal end, whose last op has left through the output, and an aborted
field sends ``fld_done`` only when its last op has passed. A field therefore opens at the later of the seventh edge
after its strobe and the fourth after the previous ``fld_done``. The bound on ``fld_done`` after a short close
grows from 16 to 17 cycles after the strobe.

The merged-strobe test then failed on a first form of H3's fix. A third strobe two or three edges after the
``fld_done`` of a stalled field, with the next strobe pending and its first entry held since that strobe, closed
the pending field at the edge before it could first write. The held entry, 133 edges older than the closing
strobe, opened the following field, which ran with the closed field's entries (``edelweiss``, seed 14: first
block ``1043f5850`` where ``1051fc12c`` was due, cycle 10,157). An entry that arrived five or more edges before
the closing strobe now stays with the closed field and is dropped with it. The test passes since.

Tests
-----

The three field tests of the testbench were written from the interface notes. Each runs alone and at the end of
the sign-off's ``+test=fields`` run.

.. list-table::
   :header-rows: 1

   * - Test
     - RTL of release 2.1 (``edelweiss``, seed 14)
     - Mended RTL, both levels
   * - ``first_entry``
     - fails at cycle 329, the ``in_level`` 1 entry held
     - pass, seeds 1 to 20
   * - ``waiting_field``
     - fails at cycle 22,062, the next field's first entry taken by the waiting field
     - pass, seeds 1 to 20
   * - ``merged_strobes``
     - fails at cycle 1,677, an extra field opened with no strobe (STATUS 0x06)
     - pass, seeds 1 to 20
   * - ``fields +seed=5``
     - fails at cycle 11,804
     - pass

``edelweiss_uhd`` fails at cycles 320, 22,259 and 1,658 on the old RTL. The sign-off's twelve runs keep
``field_cycles`` at 38,839 at both levels, and the 1080p, 2160p and stalled fields keep their cycle counts
(343,294, 1,366,732, 371,803 and 1,458,911).

Layout
------

The flow rebuilt each level at eight threads from synthesis. The flow's own figures at the final stage:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (flow)
     - Hold slow, fast (flow)
     - Cells
     - Utilization
     - Scan flops
   * - ``edelweiss``
     - +0.536 ns
     - +0.290, +0.084 ns
     - 35,273
     - 49.8%
     - 3,648 (3,645 before)
   * - ``edelweiss_uhd``
     - +1.494 ns
     - +0.184, +0.043 ns
     - 35,324
     - 50.0%
     - 3,702 (3,699 before)

Sign-off of the working builds
------------------------------

``make signoff-level THREADS=8 SIGNOFF_FLAGS=--record`` at each level, one after the other started, side by side:

.. code-block:: text

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS edelweiss: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS edelweiss_uhd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``edelweiss`` before / now
     - ``edelweiss_uhd`` before / now
   * - setup slack, func, slow
     - +0.869 / +0.711 ns
     - +1.688 / +1.506 ns
   * - hold slack, fast
     - +0.069 / +0.091 ns
     - +0.075 / +0.088 ns
   * - setup slack, shift, slow
     - +7.462 / +7.446 ns
     - +7.688 / +7.659 ns
   * - clock skew, port skew
     - 228, 141 / 177, 121 ps
     - 187, 115 / 230, 142 ps
   * - power, typical
     - 27.86 / 27.90 mW
     - 26.44 / 26.31 mW
   * - synthesized cells, routed cells
     - 29,041, 34,999 / 28,958, 35,273
     - 29,214, 35,399 / 29,146, 35,324
   * - timed endpoints, excepted endpoints
     - 16,380, 576 / 20,097, 7,980
     - 16,657, 584 / 20,428, 8,096
   * - static IR drop, VSS
     - 0.038% / 0.038%
     - 0.021% / 0.023%
   * - mutants (all, control)
     - 29 of 30, 16 of 20 / the same
     - 27 of 30, 18 of 20 / the same

The slowest ``func`` path of ``edelweiss`` is now ``u_resolver.present[7]`` to ``u_resolver.g_lane[0].partial[20]``
(+0.711 ns). The ``shift`` mode's ``scan_en`` paths have 25 to 26 ns of setup slack, and its hold minimum is the
scan path ``scan_in[5]`` to ``u_resolver.g_lane[0].partial[20]`` at the fast corner, +0.091 ns, as in ``func``:

.. code-block:: text

   setup/shift/slow_1p08V_125C | 26.036 ns, pwdata[21] to u_apb_registers.staging_height[4]/D
   hold/shift/fast_1p32V_m40C  | 0.091357 ns, scan_in[5] to u_resolver.g_lane[0].partial[20]/SCD
   port_skew/shift/slow/clk    | 0.11661 ns (at most 1.5), 0 of 3382 port registers over

With ``scan_en`` free, ``shift`` times about 3,700 more endpoints, and the ``set_max_delay`` bounds between the two
clocks now cover the ``scan_en`` paths launched against the other clock and the capture crossings, which is why the
excepted endpoints rose from 576 to 7,980. ``exceptions`` fell from 18 to 17 with the case analysis on ``scan_en``.
Both were renewed in ``runs/signoff.csv`` with this run.

The mutant draw changed nothing: the survivors are those listed in ``tb/README.rst`` at each level. Every own script
of both levels passed, among them the scan shift through 8 chains (483 to 484 ``clk`` flops and 266 ``pclk`` at
``edelweiss``, 490 to 491 and 270 at the derivative), the limit mutants (56 of 56), the power check (89 items), the
register-point proof (5,588 and 5,664 points) and the floorplan check with 562 and 472 spares (1.94% and 1.62%).

What was not run
----------------

The reviewer's simulation covered the base level only. The 17-cycle bound on ``fld_done`` after an order error or a
short close is derived from the RTL and is not asserted by a test. A first entry sent five or more edges ahead of
its strobe can still be lost to a waiting field, as the interface notes say. ``make faults`` and the release step
were not run for this change.

Sign-off from a clean checkout
------------------------------

We cloned commit c7eedb9 into a fresh folder whose build folder was empty and ran ``make signoff`` at eight
threads with an empty HOME and ``PDK_ROOT`` and ``FLOW_HOME`` at the installed places. CI of the same commit ran
beside it for part of the time.

.. code-block:: text

   make signoff THREADS=8                                        117 minutes 36 seconds
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS edelweiss: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS edelweiss_uhd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every own script of both levels passed again, with the figures of the working builds. The synthesized netlists,
routed DEFs and routed netlists of both levels have the same SHA-256 as those of the working builds, so every
figure above stands for the commit, and ``record`` found each within its margin. The clone lay outside the
folder that holds the specification's locked copy, so ``lock`` had nothing to compare there. It passed in the
working-build runs, whose checkout has that copy beside it, and ``signoff lock`` passes there.

CI (``.ci/run``, both levels side by side) passed from a clean clone of commit c7eedb9 with an empty HOME in
1,005 s, while the clean ``make signoff`` ran beside it.
