Placement stage checks on bad inputs
====================================

CI runs the flow through global placement, and that run must stop on an
unconstrained endpoint, on a constraint that matches nothing, on an illegal
macro and on an unconnected supply pin. We planted each fault once into the
input of the placement stage and ran the stage on it in a scratch build
folder, with the flow scripts as they are now.

Before this round the stage held two of the four. ``check_setup`` after the
scan stitch stopped on open endpoints, and the constraint reader stopped on
a name that matched nothing. The reader's pattern ended at ``not found.``,
but the timer may print a suggestion behind that, so a mistyped port next to
a real one passed. We saw it pass with ``fld_strobe`` added beside
``fld_start`` and widened the pattern.

Two checks are new:

- Before global placement every macro is held to the core, to the
  manufacturing grid (5 nm), to its orientation in the floorplan settings
  (``macro_orientations``), and must not overlap another macro.
- After detailed placement every supply pin of every instance must be on a
  supply net of its own kind. The grid check follows shapes alone and passed
  with a flop's ``VDD`` pin disconnected. The finishing stage repeats the
  check after the fill cells are connected.

Bad inputs
----------

The macro and supply faults were planted into a copy of the grid stage's
database, the constraint faults into a copy of the functional constraints.

=========================  ==================================================  =====================================================================
fault                      bad input                                           stop
=========================  ==================================================  =====================================================================
macro outside the core     ``est4_0`` moved 50 um up                           ``est4_0.u_macro reaches outside the core``
macros overlapping         ``est4_1`` moved 200 um right of ``est4_0``'s       ``est4_1.u_macro overlaps est4_0.u_macro``
                           origin
macro off grid             ``est8`` moved by 1 nm                              ``est8.u_macro at (20161, 201780) is off the manufacturing grid``
macro wrongly turned       ``est16_even`` turned from MX to R0                 ``est16_even.u_macro is turned R0, not MX``
unconnected supply pin     ``VDD`` of one flop disconnected                    ``supply: 1 supply pins without a supply net``
unconstrained endpoint     output delays of ``fld_done`` removed               ``the constraints leave endpoints or clocks open`` (``fld_done``)
constraint on no object    ``fld_start``'s input delays also name              ``constraints: ... port 'fld_strobe' not found``
                           ``fld_strobe``
=========================  ==================================================  =====================================================================

The macro faults stop the stage within a second, before global placement.
The supply fault stops it after detailed placement (15 s), and the open
endpoint after the scan stitch (10 s). On the design's own inputs the stage
passes every check, and CI from a clean checkout took 5 minutes.

Not covered
-----------

- The overlap test uses the macros' outlines, not their halos, so two macros
  closer than the planned 20 um still pass here. The floorplan check
  (``make check-floorplan``) catches cells in a keep-out.
- The other items of ``check_setup`` (unclocked registers, loops, several
  clocks at one pin) were not planted one by one. They stop the stage by the
  same test as the open endpoint.
- A rail cut in metal is left to the grid stage's ``check_power_grid`` and to
  sign-off, not to this check.
