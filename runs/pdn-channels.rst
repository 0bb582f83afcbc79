Power grid: Metal5 straps over the rails
========================================

The first grid had 2.0 um Metal5 straps at a 50.4 um pitch, placed without
regard to the rows. The grid generator stopped on the floorplan of the plan
(core 2,109.6 x 1,319.2 um, ten macros placed), before any cell was placed:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (221.7600, 203.9000) - (1899.8400, 219.4600) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (221.7600, 230.3600) - (1899.8400, 245.9200) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

Each channel was a band of about four rows around one Metal5 strap. The rails
reach TopMetal1 through a via stack that passes Metal5, and a strap of the
other net over or next to a rail leaves no room for the stack's Metal5 pad,
so the rails in that band stayed unconnected.

We now size the Metal5 straps in rows: the pitch is 14 rows (52.92 um), so
both nets' straps fall on the same position within a row, and each strap is
centred between two rails. Straps of up to 1.4 um then clear every stack,
and we use 1.2 um.

============================  =========  =========================
Metal5 straps                 channels   result
============================  =========  =========================
2.0 um, 50.4 um pitch         52         grid refused
0.8 um, 50.4 um pitch         17         grid refused
1.0 um, centred, 14 rows      0          grid built
1.4 um, centred, 14 rows      0          grid built
1.8 um, centred, 14 rows      50         grid refused
1.2 um, centred, 14 rows      0          grid built, adopted
============================  =========  =========================

The sweep ran on a development netlist with the planned ports and the ten
store wrappers, so only the grid and the floorplan were exercised. Static IR
drop with the narrower straps has not been run yet; it is judged by sign-off
on the routed block.
