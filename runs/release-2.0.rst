Release 2.0
===========

Release 2.0 of Edelweiss-MVP is commit a85fbcf, the first commit at which both levels give SIGNOFF PASS in one run
from a clean checkout. ``edelweiss`` is re-spun from RTL that holds the function of release 1.4.1, on its frozen
outline, pins, macros and spare plan (run ``respin-2.0``). ``edelweiss_uhd`` is the UHD derivative on its outline
frozen at its RTL freeze (run ``uhd-rtl-freeze``). We cloned the commit into a fresh folder whose build folder was
empty and ran, with an empty HOME, ``PDK_ROOT`` and ``FLOW_HOME`` at the installed places and eight threads, first
``make signoff`` and then the release step of both configurations side by side.

.. code-block:: text

   make signoff THREADS=8                                        78 minutes 25 seconds
   SIGNOFF PASS edelweiss: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS edelweiss_uhd: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/edelweiss.toml --release -j 7             side by side, 30 minutes 4 seconds
   PASS  drc          3 of 3 items passed, 1268 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS edelweiss: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/edelweiss_uhd.toml --release -j 7
   PASS  drc          3 of 3 items passed, 1796 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS edelweiss_uhd: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` built each level from synthesis to the GDS and its hand-off views, ran its whole sign-off, and
then the project's own scripts of that level, which all passed:

.. code-block:: text

   edelweiss                                      edelweiss_uhd
   CHECK PASS (model's tests and cases)           CHECK PASS
   scan shift: PASS, 3645 scan flops on 8 chains  scan shift: PASS, 3699 scan flops on 8 chains
   four-state run: PASS                           four-state run: PASS
   1080p run: PASS, 343,294 cycles                2160p run: PASS, 1,366,732 cycles
                                                  1080p run: PASS, 343,294 cycles
   FLOORPLAN CHECK PASS (placed and routed)       FLOORPLAN CHECK PASS (placed and routed)
   check constraints: PASS (func, shift)          check constraints: PASS (func, shift)
   VIEWS CHECK PASS                               VIEWS CHECK PASS
   elaboration check: PASS                        elaboration check: PASS
   short runs: PASS at every legal value
   bench at the built value: PASS, 14 runs
   limit mutants: PASS, 56 of 56 caught
   power check: PASS, 89 items                    power check: PASS, 89 items
   register points: 5585 of 5585 proven           register points: 5661 of 5661 proven

The synthesized netlists, routed DEFs and routed netlists of both levels have the same SHA-256 as those of the
working builds that runs ``respin-2.0`` and ``uhd-rtl-freeze`` signed off, so every figure of those runs stands
for the release, and ``record`` found each within its margin. The figures are in the README's tables and in
the two run records.

The fault tests then ran on the release build at each level, and every planted fault was caught:

.. list-table::
   :header-rows: 1

   * - Fault test
     - ``edelweiss``
     - ``edelweiss_uhd``
   * - routed equivalence (a complemented gate)
     - caught
     - caught
   * - views (``make test-check-views``)
     - 4 of 4
     - 4 of 4
   * - floorplan and scan check, placed and routed
     - 16 of 16, 16 of 16
     - 16 of 16, 16 of 16
   * - chain order
     - 2 of 2
     - 2 of 2
   * - power check
     - 3 of 3
     - 3 of 3
   * - constraint check
     - 3 of 3
     - 3 of 3
   * - resolver unit test, bench at the built value
     - caught, caught (14 runs fail)
     - not run (base level only)

CI (``.ci/run``, both levels side by side) passed from a clean clone of the record commit 99e5cbf with an empty
HOME in 590 s. What remains open is listed in the README's status.
