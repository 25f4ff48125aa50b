.. ===========================================================================
.. r13_release.rst   release 1.0 sign-off of both revisions
.. ===========================================================================

=======================================
R13 Release 1.0
=======================================

A clean checkout of commit 1a7178f, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS="--release -j 8"`` and then ``make handoff``.
Make rebuilt the base from synthesis to GDS and the production stepping by
its ECO, and ran the sign-off command with the release bars and the
project's own checks on each revision. Each sign-off run took about 30
minutes.

.. code-block:: text

   === sign-off: base
   SIGNOFF PASS hawkweed_ecs: 30 passed; not applicable: frozen, rebuilt, levels, faults
   xcheck: PASS
   scan-sim: PASS (1 s)
   check_floorplan: 147 passed, 0 missed
   check_flow: PASS
   eco_report: PASS
   === sign-off: production stepping
   SIGNOFF PASS hawkweed_ecs_eco: 31 passed; not applicable: rebuilt, levels, faults
   scan-sim: PASS (1 s)
   check_floorplan: 147 passed, 0 missed
   check_flow: PASS

The equivalence proof of each revision's netlist against the RTL passed in
16 s.

The record check passed in both runs, so every main figure lies within 2%
of the recorded runs R12 and R11b. ``make handoff`` then wrote every view
of both revisions and read each back with a plain timer.

.. table:: Release figures of both revisions

   =====================  ==================  ==================
   Figure                 Base                Production
   =====================  ==================  ==================
   setup slack            +0.543 ns           +0.563 ns
   hold slack             +0.084 ns (40 ps)   +0.014 ns (60 ps)
   cell area              2.333 mm2           2.334 mm2
   die area               5,191,325 um2       5,191,325 um2
   power (workload)       115.45 mW           115.45 mW
   static IR drop         0.44%               0.43%
   =====================  ==================  ==================

Not run: metal fill, the density rules and the kit's extra DRC rules
(``extra_rules = false``).
