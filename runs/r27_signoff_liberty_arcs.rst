.. ===========================================================================
.. r27_signoff_liberty_arcs.rst   make signoff of main and the Liberty arc check
.. ===========================================================================

=====================================================================
R27 One make signoff of main, and the Liberty arc check on its runs
=====================================================================

``make liberty-arcs`` had compared the base's, the production stepping's
and the grade's models with release 1.2's sign-off runs of the same
layouts (run R20), and the low-power revision's with its run of R23. Here
it reads the runs of one ``make signoff`` of the current main.

Run
===

A clean clone of commit 407044b, with an empty build folder of its own
(``/var/cache/hawkweed/ms_build``), ran from 03:08 UTC on 2026-12-24::

    make signoff SIGNOFF_FLAGS="-j 8"

It built the base (the production stepping, the grade and the low-power
revision were built beside the base's sign-off by ``make production grade
lowpower`` in the same clone, then ``make handoff`` wrote the four
revisions' views), and signed off the revisions one after the other, each
with the project's own checks. The four DEFs are those of the releases,
byte for byte:

::

    2d709c02...3f984a0  final/hawkweed_ecs.def              base, releases 1.1 to 1.3
    81830faf...10dc0464 production/hawkweed_ecs.def         production, releases 1.2 and 1.3
    03ba14a4...26826727 grade150/final/hawkweed_ecs.def     grade, releases 1.2 and 1.3
    2f176602...24577e0  grade150lp/final/hawkweed_ecs.def   low-power grade, release 1.3 (run R25)

As each revision's sign-off ended, ``make liberty-arcs-REVISION`` read its
run in ``build/signoff/`` of that clone (``hawkweed_ecs``,
``hawkweed_ecs_eco``, ``hawkweed_ecs_150``, ``hawkweed_ecs_150lp``): the
run's own netlist, parasitics and applied constraints timed again at the
slow corner by ``flow/port_slack.tcl``, one corner a session, and compared
port by port with the view of ``build/handoff/REVISION``.

Sign-off
========

::

    SIGNOFF PASS hawkweed_ecs: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS hawkweed_ecs_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hawkweed_ecs_150: 30 passed; not applicable: lock, rebuilt, levels, faults

.. table:: Figures of the sign-off runs read here (sign-off command)

   ==========  ================  =========  =========  =========  =========  ==========
   Revision    Run               Setup      Hold       Power      Cell area  Run time
   ==========  ================  =========  =========  =========  =========  ==========
   base        hawkweed_ecs      +0.547 ns  +0.081 ns  115.47 mW  2.334 mm2  61 minutes
   production  hawkweed_ecs_eco  +0.567 ns  +0.061 ns  115.46 mW  2.336 mm2  74 minutes
   grade       hawkweed_ecs_150  +0.242 ns  +0.088 ns  130.61 mW  2.346 mm2  65 minutes
   ==========  ================  =========  =========  =========  =========  ==========

The project's own checks passed on each: the four-state reset check, scan
shift through all 24 chains, the floorplan check (147 of 147; the grade
148 of 148), the
equivalence checker's proof of each routed netlist against the RTL, and
the router-marker and slack check. The figures equal release 1.3's (run
R24). The runs took longer than R24's 34 minutes a revision, since CI
(run R26), the three other layouts, the views and the arc checks ran
beside them.

Liberty arcs
============

.. table:: Liberty minus sign-off per interface, slow corner, lowest / highest over its ports, ns

   ==================  =====  ===============  ===============  ===============
   Interface           Ports  Base             Production       Grade
   ==================  =====  ===============  ===============  ===============
   ``ch_ctx*`` in      64     -0.465 / -0.369  -0.451 / -0.359  -0.410 / -0.301
   ``ch_edge_*`` in    1792   -0.470 / -0.281  -0.456 / -0.266  -0.411 / -0.305
   ``vec_in`` in       320    -0.441 / -0.369  -0.439 / -0.368  -0.408 / -0.346
   ``ahb_*`` in        39     -0.613 / -0.581  -0.613 / -0.582  -0.536 / -0.504
   ``scan_in`` in      24     -0.606 / -0.252  -0.606 / -0.248  -0.534 / -0.220
   ``ch_trim_*`` out   128    -0.103 / +0.039  -0.094 / +0.024  -0.139 / -0.022
   ``vec_out`` out     320    -0.079 / +0.002  -0.080 / +0.001  -0.098 / -0.022
   ``ahb_*`` out       34     -0.137 / -0.012  -0.134 / -0.012  -0.173 / -0.100
   ``scan_out`` out    24     -0.186 / +0.004  -0.178 / +0.003  -0.151 / +0.011
   ==================  =====  ===============  ===============  ===============

Each of the three ran to the end and passed: ``liberty_arcs: 2747 ports
compared, 2 clocks, 26 untimed in both`` (the resets compared by their
delay limit). The figures equal those of the release 1.2 runs
(integration notes, section 8), as the layouts and the sign-off figures
do. Each check took 20 to 21 minutes beside a sign-off run.

The low-power revision's sign-off of this ``make signoff`` began at 06:43
UTC and had not ended when these records were written (its sign-off runs
took 61 to 74 minutes here), so its arc check did not read an R27 run; it
stands on the revision's run of R23, of the same layout.
