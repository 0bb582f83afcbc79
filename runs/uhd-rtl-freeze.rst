UHD derivative, RTL freeze and frozen outline (run uhd-rtl-freeze)
==================================================================

Run ``uhd-rtl-freeze`` is the derivative's layout on its frozen outline and its whole sign-off, from commit
4c6289d (RTL of commit 935cc58) at eight threads: ``make finish views DESIGN=edelweiss_uhd THREADS=8``, ``make
feed-points DESIGN=edelweiss_uhd`` and ``signoff run signoff/edelweiss_uhd.toml -j 7 --record``. It gave SIGNOFF
PASS, and its figures are the derivative's first rows in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 489 s
   PASS  gatesim      24 of 24 items passed, 782 s
   PASS  mutants      2 of 2 items passed, 1053 s
   PASS  ir           2 of 2 items passed, 1199 s
   PASS  lvs          12 of 12 items passed, 1616 s
   PASS  drc          3 of 3 items passed, 1899 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS edelweiss_uhd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

RTL freeze
----------

The first full pass (run ``uhd-first-pass``) failed only ``record``, which had no figures of the derivative yet,
and its five surviving mutants are each caught by an own check or change no output (``tb/README.rst``). No report,
review or failing test asked for an RTL change, so the RTL of both levels is frozen as it stands at commit
935cc58. A later change needs such a reason.

The outline is (macro area + standard-cell area of the first routed run) / 0.50, with the routed cell area of
``uhd-first-pass`` without fill:

.. list-table::
   :header-rows: 1

   * - Item
     - Provisional (``uhd-first-pass``)
     - Frozen
   * - area at 50%
     - (1,283,960 + 560,000) / 0.50 = 3,687,920 um2 (planned cells)
     - (1,283,960 + 543,072) / 0.50 = 3,654,064 um2
   * - core, on whole sites and rows
     - 2,430.24 x 1,519.56 um
     - 2,417.76 x 1,512.00 um (1.599:1)
   * - die
     - 2,470.56 x 1,564.92 um, 3,866,229 um2
     - 2,458.08 x 1,557.36 um, 3,828,115 um2
   * - utilization, placed / routed
     - 48.9% / 49.5%
     - 49.5% / 50.0%

The flow takes the frozen core from ``flow/levels/edelweiss_uhd.tcl``. The pin rule placed the pins on it, and its
table is kept in ``flow/levels/edelweiss_uhd_pins.tcl``. A second run of the floorplan stage from the kept table
gave the same database, so every later stage stood as it was. The strap offsets of the provisional outline still
cross every macro supply stripe on the frozen one (the grid stage's count: every ``VDD!``, ``VDDARRAY!`` and
``VSS!`` stripe of all ten macros connected). Sign-off's goals hold the die area to 3,827,950 to 3,828,250 um2
until the specification's limits take it.

The floorplan check's placed band first stayed as derived for the provisional outline (48.0 to 50.0%). On the
frozen outline its fault test then caught 15 of 16 planted faults: an outline 3% too large read 48.0% placed,
inside that band, and only the frozen-outline item failed. The tree and repair add 0.5 points on the derivative,
against 1.2 to 1.4 on ``edelweiss``, so the placed band is now set as the base level's is around its own placed
reading, 48.8 to 50.7%. With it 16 of 16 are caught on the placed layout and 16 of 16 on the routed one.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage (flow's own timing)
     - Setup WNS (ns)
     - Hold slow / fast (ns)
     - Cells
     - Cell area (um2)
     - Utilization
   * - place
     - +1.608
     - -0.371 / -0.159 (before repair)
     - 34,490
     - 525,370
     - 49.5%
   * - clock tree
     - +1.545
     - +0.207 / +0.039
     - 34,883
     - 539,267
     - 49.9%
   * - global route
     - +1.271
     - +0.204 / +0.050
     - 35,366
     - 542,800
     - 50.0%
   * - detailed route, repair round
     - +1.431
     - +0.205 / +0.051
     - 35,399
     - 543,039
     - 50.0%

Global routing ended without overflow (its congestion report lists one gcell in the resolver, at 1,613 x 576 um,
full at 20 of 20 tracks), the router with 0 violations and 0 antenna violations, and TNS is 0 at every stage.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``uhd-first-pass``
     - ``uhd-rtl-freeze``
   * - setup slack, func, slow corner
     - +1.659 ns
     - +1.688 ns
   * - hold slack, func, slow / fast
     - +0.293 / +0.086 ns
     - +0.292 / +0.075 ns
   * - setup slack, shift, slow
     - +7.695 ns
     - +7.688 ns
   * - clock skew, port skew, latency (slow)
     - 177 ps, 65 ps, 1.517 ns
     - 187 ps, 115 ps, 1.500 ns
   * - static IR drop, VDD / VSS
     - 0.026% / 0.021%
     - 0.022% (0.261 mV) / 0.021% (0.252 mV)
   * - power, sustained workload, typical corner
     - 26.38 mW
     - 26.44 mW (goal 34.2 mW)
   * - cells synthesized / routed, cell area
     - 29,214 / 35,459, 543,072 um2
     - 29,214 / 35,399, 543,039 um2
   * - wire length, vias
     - 2,364,617 um, 266,478
     - 2,334,973 um, 262,138
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - coverage, mutants
     - 100% / 99.8%, 27 of 30 and 18 of 20
     - the same

Power by class and by macro on the frozen layout (``scripts/power_breakdown.py --level edelweiss_uhd`` on the
run's power table and activity): clock network 3.25 mW, sequential 6.30 mW, combinational 5.02 mW, macros 11.87
mW (``res4_above`` 3.98, ``est4_0`` and ``est4_1`` 1.66 each, ``res8_even`` 1.33, ``res8_odd`` 1.32, ``est8``
0.91, the four 512-word macros 0.24 to 0.26 each), 26.44 mW in all (internal 20.83, switching 5.60, leakage
0.01). The estimate rests on the kit's SRAM Liberty at the typical corner and on activity without cell delays.

Not run in this run: the project's own scripts, which ran on the first pass's build and run again on this outline
in ``make signoff`` from a clean checkout.
