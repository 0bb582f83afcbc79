Sign-off on the refrozen outline
================================

The first whole sign-off of the seven-candidate block on its frozen outline (``make signoff``, flow of commit
4b060fe) failed two checks and passed the other 27:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: _00880_ on Metal2 at est16_even.u_macro/A_ADDR[3]
           (ratio 271.42, at most 200.00)
   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst est4_1.u_macro/A_DIN[13] 0.634 ns (at most 0.5952),
           est4_0.u_macro/A_DIN[13] 0.6332 ns (at most 0.5952)

Antenna
-------

The kit's SRAM LEF gives 150 input pins their gate area on Metal2 and five (the A_ADDR[3] pins among them) on
Metal3 alone. Sign-off's antenna check counts the gate area from Metal2 up for all of them. The router's own
check and repair count it only from the layer that the LEF names, so on this net they saw no gate on Metal2 and
nothing to repair (its own report: 0 violations). The run-time copy of each macro LEF now gives these pins the same
gate area on Metal2 too. With it the router's check found this net and one into ``res8_odd``, and its repair put in
the diodes. An open check of the routed DEF with the kit's unchanged LEFs then found no violation.

Slew into the est4 macros
-------------------------

Both pins hang on one net, ``net9465``, which runs 480 um from the input stream's write data toward both est4
macros in the north row. Its driver, a ``buf_8`` after placement, was sized into a ``dlygate4sd1_1`` by hold repair
at global route, to meet the macros' input hold. The global-route estimate gave that net 10 fF of wire, so design
repair saw a slew of 0.13 ns at the pins and left it alone, and after routing the flow's own extraction read
0.597 ns, over the limit. Sign-off adds 12% to the wire capacitance at the slow corner and read 0.634 ns.

A second design repair right after hold repair at global route (run ``refreeze-eco-exp1``) changed nothing, since
it saw the same estimate, and ``-skip_size_down`` on hold repair did not stop the sizing either. The ECO round now
runs on every routed database, before the fill, with extracted wires, and starts with design repair. On this layout
it added 22 cells, resized 4 and routed 7 nets again, with no router violation left:

.. code-block:: text

   eco: 7 nets routed again
   eco: 22 cells added, 4 resized, 0 violations left

Setup and hold slack did not move in the flow's figures (+0.282 ns and +0.048 ns). On that layout sign-off's
antenna, electrical, slack and routing checks passed (run ``refreeze-eco-exp3``, ``--only``).

The adopted run
---------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 46e0185 rebuilt the layout with both changes and ran the whole
sign-off and the own scripts. It took 26 minutes on 8 threads.

.. code-block:: text

   SIGNOFF PASS edelweiss: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_field_cycles=38839 synth_cells=36957 die_area_um2=2.9651e+06 core_area_um2=2.8136e+06
   cell_area_um2=6.5747e+05 power_mw=38.38 setup_slack_ns=0.57624 hold_slack_ns=0.084303

==============================  =====================  ======================
figure                          result                 limit or target
==============================  =====================  ======================
setup slack, func, slow         +0.576 ns              >= 0
hold slack, func, slow / fast   +0.279 / +0.084 ns     >= 0
setup slack, shift, slow        +7.667 ns              >= 0
hold slack, shift, fast         +0.084 ns              >= 0
clock latency, skew, port skew  3.16 ns, 184, 118 ps
static IR drop                  0.03% (0.36 mV)        3%
power (workload, typical)       38.4 mW
cells (synthesis, placed)       36,957, 44,889         62,000
cell area, utilization          657,466 um2, 49.9%     50% at freeze
die                             2,965,140 um2          2,965,000 to 2,965,300
macro area                      747,204 um2            747,000 to 747,400
DRC, router violations, LVS     0, 0, clean
coverage (lines, branches)      100%, 100%             90%
mutants (all, control)          29 of 30, 16 of 20     26 of 30, 14 of 20
field_cycles (640x360)          38,839                 40,000
==============================  =====================  ======================

The own scripts passed after the command: scan shift (chains of 566, 567 six times and 266 flops, 4,234 in all),
four-state run, 1080p field (343,294 cycles), floorplan check, views check (the test top within -54.2 to +6.7 ps
of the block at slow), elaboration check, the short runs at every legal ``CANDIDATES`` and the register-point proof
of the routed netlist (6,090 points proven, 3 unread bits that synthesis removed).

Not checked here
----------------

- DRC ran without the kit's extra rules (``[decks] extra_rules = false``) and without density rules, since the
  block has no metal fill. The SRAMs are black boxes in DRC and LVS.
- Sign-off's RTL comparison rests 515 of its 14,480 compare points on 20,000 random cycles, the median lanes' sums
  of the resolver. The project's own proof of the routed netlist proves every register bit.
- Crossings are searched in ``func`` only. The shift mode was timed.
- The static IR drop rests on feed points where a chip TopMetal2 grid of 150 um pitch would cross the straps.
