.. ===========================================================================
.. r18_release.rst   release 1.1 and 1.2 sign-off of all three revisions
.. ===========================================================================

=======================================
R18 Releases 1.1 and 1.2
=======================================

A clean checkout of commit 80d87be, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS="--release -j 8"`` and then ``make handoff``.
Make rebuilt the base from synthesis to GDS, the production stepping by its
ECO and the 150 MHz grade from synthesis in the base's outline, and ran the
sign-off command with the release bars and the project's own checks on
each. The sign-off took 106 minutes and the hand-off 5. The grade was
built while the items of release 1.1 were still open, so releases 1.1 (base and production
stepping) and 1.2 (adding the grade) were made from this one run and name
the same commit.

.. code-block:: text

   === sign-off: base
   SIGNOFF PASS hawkweed_ecs: 30 passed; not applicable: frozen, rebuilt, levels, faults
   xcheck: PASS
   scan-sim: PASS (2 s)
   check_floorplan: 147 passed, 0 missed
   check_flow: PASS
   eco_report: PASS
   === sign-off: production stepping
   SIGNOFF PASS hawkweed_ecs_eco: 31 passed; not applicable: rebuilt, levels, faults
   scan-sim: PASS (3 s)
   check_floorplan: 147 passed, 0 missed
   check_flow: PASS
   === sign-off: 150 MHz speed grade
   SIGNOFF PASS hawkweed_ecs_150: 31 passed; not applicable: rebuilt, levels, faults
   xcheck: PASS
   scan-sim: PASS (2 s)
   check_floorplan: 147 passed, 1 missed
   check_flow: PASS
   signoff: FAIL

The equivalence checker proved each routed netlist equal to the RTL, in
17, 21 and 15 s (its lines are left out above). The sign-off command
passed all three with its release bars. The record
check passed in every run, so the main figures lie within 2% of the
recorded runs R12, R11b and R15. Every own check passed on the base and the
production stepping. On the grade the floorplan check missed one target,
so ``make signoff`` ended with ``signoff: FAIL`` (exit 2):

.. code-block:: text

   MISS  pair 3: 7 queues, context delays and bank pipeline centred in x 2177 to 2899 above y 809, within 100 um; not g_chan[7].fall_queue at (3040, 1211)
   check_floorplan: 147 passed, 1 missed

Channel 7's fall queue lies inside the vector-bus corridor, 141 um east of
pair 3's slot and 41 um past the allowance. The base places it at
x = 2,987 um, 12 um inside the allowance. The grade's
timing, routing and sign-off pass with it, and no placement fix was
tried in this release.

1. Against release 1.0
======================

The base and the production stepping changed for release 1.1 in two ways.
The flow's extraction takes the kit's via resistance (run R17), which
changed the repairs of the flow's own ECO stage and so the base layout,
and the production ECO keeps every changed endpoint above its input's
worst hold (run R16). The table below gives the sign-off figures of
release 1.0 (run R13) and of this run.

.. table:: Release figures against release 1.0

   =================  =========  =========  =========  =========  =========
   Figure             Base 1.0   Base 1.1   Prod. 1.0  Prod. 1.1  Grade 1.2
   =================  =========  =========  =========  =========  =========
   clock period       7.692 ns   7.692 ns   7.692 ns   7.692 ns   6.667 ns
   setup slack        +0.543 ns  +0.547 ns  +0.563 ns  +0.567 ns  +0.206 ns
   hold slack         +0.084 ns  +0.081 ns  +0.014 ns  +0.061 ns  +0.076 ns
   hold uncertainty   40 ps      40 ps      60 ps      60 ps      60 ps
   cell area          2.333 mm2  2.334 mm2  2.334 mm2  2.336 mm2  2.358 mm2
   power (workload)   115.45 mW  115.47 mW  115.45 mW  115.46 mW  131.88 mW
   static IR drop     0.44%      0.44%      0.43%      0.43%      0.31%
   ECO cells touched  n/a        n/a        294        321        n/a
   =================  =========  =========  =========  =========  =========

2. Hand-off views
=================

``make handoff`` wrote every view of the three and read each back with a
plain timer. The table below gives the read-back's worst slack against the
sign-off run's, both in mode ``func``, in ns.

.. table:: Hand-off views read back against sign-off

   =======  =====  =========  =============  ==========  ===============  ===================  ==========  ==========  ==============  ==========
   Corner   Check  Base view  Base sign-off  Difference  Production view  Production sign-off  Difference  Grade view  Grade sign-off  Difference
   =======  =====  =========  =============  ==========  ===============  ===================  ==========  ==========  ==============  ==========
   slow     setup  +0.426     +0.547         -0.121      +0.453           +0.567               -0.114      +0.228      +0.206          +0.022
   slow     hold   +0.236     +0.267         -0.031      +0.217           +0.245               -0.028      +0.236      +0.260          -0.024
   typical  setup  +2.269     +2.281         -0.012      +2.396           +2.416               -0.020      +1.352      +1.395          -0.043
   typical  hold   +0.133     +0.167         -0.034      +0.113           +0.146               -0.033      +0.124      +0.158          -0.034
   fast     setup  +2.767     +2.786         -0.019      +2.829           +2.851               -0.022      +1.822      +1.858          -0.036
   fast     hold   +0.058     +0.081         -0.023      +0.038           +0.061               -0.023      +0.045      +0.076          -0.031
   =======  =====  =========  =============  ==========  ===============  ===================  ==========  ==========  ==============  ==========

Every view of the base and the production stepping now gives less slack
than sign-off (release 1.0 gave up to 26 ps more at the typical and fast
corners, run R17). The grade's slow setup view is 22 ps optimistic: it
reads bank 3's read into ``b3_read_data`` at +0.23 ns, where sign-off gives
+0.206 ns, so the 30 ps margin does not cover the early branch's clock on
that path. This stays open.

3. Not run
==========

The release configurations leave out the kit's extra DRC rules.
``make drc-full`` ran them outside the release on the release 1.1 GDS of
the base and the production stepping. Both passed the main rules again
with no marker, and the single pass of the extra rules had not ended
after 85 and 72 minutes, when the runs were stopped for the end of the
session. An earlier run on the release 1.0 layouts lost one extra rule
group of each revision to lack of memory, and every group that finished
gave no marker (integration notes, section 10). The extra rules have not
run on the grade. Metal fill and the density rules are not run, and the metal density
before fill is measured by ``make metal-density`` (integration notes,
section 9).
