Power grid: supply stripes of the rotated macros
================================================

The grid stage counts, for each macro supply pin, the Metal4 stripes that a
via of the same net lands on, and fails if any stripe has none. We ran it
once on a bad grid, in which the two rotated macros (``est8`` and
``res4_above``) were joined by Metal4 to Metal5 vias alone, as the upright
macros are. Their stripes then run parallel to the Metal5 straps:

.. code-block:: text

   est8.u_macro           R90    VSS!       3 of 36
   est8.u_macro           R90    VDD!       2 of 36
   est8.u_macro           R90    VDDARRAY!  2 of 32
   res4_above.u_macro     R270   VSS!       9 of 40
   res4_above.u_macro     R270   VDD!       11 of 40
   res4_above.u_macro     R270   VDDARRAY!  9 of 32
   pdn: 180 macro supply stripes without a via

The power grid check (``check_power_grid``) still passed on both nets, since
each pin had some stripes connected. The stripe count is therefore the check
that holds the rotated macros.

With the macro grid of the flow, which joins the north-south TopMetal1 straps
to the Metal4 stripes by stacked vias, every stripe is reached:

==========================  ================  ================
macro                       Metal5 vias only  TopMetal1 stacks
==========================  ================  ================
``est8`` (VDD!, VDDARRAY!,  7 of 104          104 of 104
VSS!)
``res4_above``              29 of 112         112 of 112
eight upright macros        all               all
==========================  ================  ================

Static IR drop at the macros was not run here.
