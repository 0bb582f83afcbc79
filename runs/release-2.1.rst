Release 2.1
===========

Release 2.1 of Edelweiss-MVP is commit 47c66dd. The RTL and both layouts are those of release 2.0. What changed is
the specification's limits, which now hold the derivative's die area frozen at its RTL freeze (3,827,950 to
3,828,250 um2), and the depth of the derivative's verification: every own script now runs at ``edelweiss_uhd`` on its
own build, and the field script runs a whole field at each level's reset configuration under output back-pressure.

We cloned the commit into a fresh folder whose build folder was empty and ran, with an empty HOME, ``PDK_ROOT`` and
``FLOW_HOME`` at the installed places, first ``make signoff`` at eight threads, and then the release step of both
configurations side by side at five threads each, beside ``make faults`` at four threads.

.. code-block:: text

   make signoff THREADS=8                                        100 minutes 55 seconds
   SIGNOFF PASS edelweiss: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS edelweiss_uhd: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/edelweiss.toml --release -j 5             side by side, 32 minutes 22 seconds
   PASS  drc          3 of 3 items passed, 1692 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS edelweiss: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/edelweiss_uhd.toml --release -j 5
   PASS  drc          3 of 3 items passed, 1795 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS edelweiss_uhd: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` built each level from synthesis to the GDS and its hand-off views, ran its whole sign-off, and
then the project's own scripts of that level, which all passed. The lines marked with a star are new at the
level in this release:

.. code-block:: text

   edelweiss                                        edelweiss_uhd
   CHECK PASS (model's tests and cases)             CHECK PASS
   scan shift: PASS, 3645 scan flops on 8 chains    scan shift: PASS, 3699 scan flops on 8 chains
   four-state run: PASS                             four-state run: PASS
   1080p run: PASS, 343,294 cycles                  2160p run: PASS, 1,366,732 cycles
 * stalled 1080p run: PASS, 371,803 cycles        * stalled 2160p run: PASS, 1,458,911 cycles
                                                    1080p run: PASS, 343,294 cycles
   FLOORPLAN CHECK PASS (placed and routed)         FLOORPLAN CHECK PASS (placed and routed)
   check constraints: PASS (func, shift)            check constraints: PASS (func, shift)
   VIEWS CHECK PASS                                 VIEWS CHECK PASS
   elaboration check: PASS                          elaboration check: PASS
   short runs: PASS at every legal value          * short runs: PASS at every legal value
   bench at the built value: PASS, 14 runs        * bench at the built value: PASS, 14 runs
 * resolver: PASS at every legal value, tag 14    * resolver: PASS at every legal value, tag 15
   limit mutants: PASS, 56 of 56 caught           * limit mutants: PASS, 56 of 56 caught
   power check: PASS, 89 items                      power check: PASS, 89 items
   register points: 5585 of 5585 proven             register points: 5661 of 5661 proven

The synthesized netlists, routed DEFs and routed netlists of both levels have the same SHA-256 as those of the
working builds that runs ``respin-2.0`` and ``uhd-rtl-freeze`` signed off, which release 2.0's run also matched.
Neither layout changed. The merged GDS files differ from those builds' only in the creation dates of the library
and cell records, which a record-by-record comparison outside the project showed. Every figure of those runs
therefore stands for release 2.1, and ``record`` found each within its margin.

New runs at the derivative
--------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - ``edelweiss_uhd``
     - ``edelweiss``
   * - stalled field at the reset configuration, no APB write, 15 long stalls
     - 960 x 540: 1,458,911 cycles, output bit-identical, 388,531 of 518,400 blocks judged by the 7-cycle bound
       assertion
     - 480 x 270: 371,803 cycles, bit-identical, 97,174 of 129,600 judged
   * - unstalled 2160p field (bound 1,440,000) and 1080p field (bound 360,000)
     - 1,366,732 and 343,294 cycles, every block judged (518,400 and 129,600)
     - 1080p as at the derivative
   * - short runs at 7 to 11 on a copy of the level's top
     - pass at every value
     - pass at every value
   * - bench at the built value, 14 runs
     - pass, ``field_cycles`` 38,839
     - pass, 38,839
   * - resolver unit test, parameters read from the elaborated top
     - ``u_edelweiss.u_resolver``, CANDIDATES 7, TAG_WIDTH 15: pass at every value
     - ``u_resolver``, 7 and 14: pass at every value
   * - limit mutants
     - 56 of 56 caught
     - 56 of 56 caught

``make faults`` then ran every fault test on the release build of each level (41 minutes 3 seconds), beside the
release step, and every planted fault was caught:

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
   * - short runs (``make test-candidates``), new
     - idle multiplier caught at 8 and 10, vertical lane at 8 to 11, 7 passes
     - the same
   * - bench at the built value
     - caught, 14 of 14 runs fail
     - caught, 14 of 14 runs fail (new at the derivative)
   * - resolver unit test
     - 5 of 5 (tag width 14)
     - 5 of 5 (tag width 15, new at the derivative)
   * - limit mutants (``make test-limit-mutants``), new
     - the equivalent copy survives and fails the script
     - the same
   * - stalled field (``make test-hd``), new
     - not planted
     - output from the FIFO only: ``block_bound`` fires; one block too many outstanding: ``fifo_room`` fires in
       the stalled field, and the unstalled 2160p run passes on that copy

The derivative's five survivors of sign-off's draw were run through the new scripts as RTL copies (seven copies,
the ``pair_read`` mutant in three). The ``pair_read`` copies fail every new run on the RTL's single-port assertion,
as they failed the twelve runs before. The other four pass every new run with the unchanged RTL's cycle counts, so
none is newly caught and ``tb/README.rst`` lists them as before.

Not run or not covered
----------------------

- The limit mutants (about 15 minutes a level) and the fault tests do not fit CI's 20-minute aim with both levels
  side by side, so they run in ``make signoff`` and ``make faults`` only. CI runs the short runs, the resolver
  unit test, the built-value bench and the full-size fields at both levels.
- The stalled fields stall ``out_ready`` alone, and the input offers an entry in every cycle.
- The bound assertion judges a block only after 24 cycles of ``out_ready`` high, so about a quarter of the stalled
  field's blocks are not judged.
- The stall-only and bound-only faults are planted at the derivative alone; the base level's stalled field has
  no fault test of its own.
- The release step ran at five threads a configuration (release 2.0's at seven), beside ``make faults``.

CI (``.ci/run``, both levels side by side) passed from a clean clone of commit d11ea1b, whose code is that of the
release commit, with an empty HOME in 869 s, and from a clean clone of the record commit e49fb07 in 740 s.
