.. ===========================================================================
.. r29_signoff_liberty_arcs.rst   make signoff of main and the Liberty arc check
.. ===========================================================================

=====================================================================
R29 One make signoff of main, and the Liberty arc check on all four
=====================================================================

Run R27 read the base's, the production stepping's and the grade's runs
of one ``make signoff``, but that run's low-power sign-off had not ended
when the work landed, so the low-power revision's arc check still read
its run of R23. Here one ``make signoff`` of the current main ran to the
end on all four revisions, and ``make liberty-arcs`` read each of its
four runs.

Run
===

A clean clone of commit 733a87b, the main of the time, with an empty
build folder of its own (``/var/cache/hawkweed/r28/ms/build``), started
when CI's timing (run R28) had ended, with nothing else on the machine:

1. ``make final production grade lowpower`` built the four layouts, 08:50
   to 09:13 UTC on 2026-12-24.
2. ``make signoff SIGNOFF_FLAGS="-j 8"`` from 09:13 UTC, and beside it
   ``make handoff``, which wrote the four revisions' views (09:13 to
   09:58).
3. As each revision's sign-off ended, ``make liberty-arcs-REVISION`` read
   its run in ``build/signoff/`` of that clone (``hawkweed_ecs``,
   ``hawkweed_ecs_eco``, ``hawkweed_ecs_150``, ``hawkweed_ecs_150lp``):
   the run's own netlist, parasitics and applied constraints timed again
   at the slow corner by ``flow/port_slack.tcl``, one corner a session,
   and compared port by port with the slow view of
   ``build/handoff/REVISION``.

The four DEFs are those of the releases, byte for byte (sha256):

::

    2d709c02...3f984a0  final/hawkweed_ecs.def              base, releases 1.1 to 1.3
    81830faf...10dc0464 production/hawkweed_ecs.def         production, releases 1.2 and 1.3
    03ba14a4...26826727 grade150/final/hawkweed_ecs.def     grade, releases 1.2 and 1.3
    2f176602...24577e0  grade150lp/final/hawkweed_ecs.def   low-power grade, release 1.3 (run R25)

Sign-off
========

::

    SIGNOFF PASS hawkweed_ecs: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS hawkweed_ecs_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hawkweed_ecs_150: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hawkweed_ecs_150lp: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff: all four PASS

.. table:: Figures of the sign-off runs read here (sign-off command)

   ==========  ==================  =========  =========  =========  =========  ==========
   Revision    Run                 Setup      Hold       Power      Cell area  Run time
   ==========  ==================  =========  =========  =========  =========  ==========
   base        hawkweed_ecs        +0.547 ns  +0.081 ns  115.47 mW  2.334 mm2  62 minutes
   production  hawkweed_ecs_eco    +0.567 ns  +0.061 ns  115.46 mW  2.336 mm2  62 minutes
   grade       hawkweed_ecs_150    +0.242 ns  +0.088 ns  130.61 mW  2.346 mm2  69 minutes
   low-power   hawkweed_ecs_150lp  +0.193 ns  +0.086 ns  109.64 mW  2.308 mm2  50 minutes
   ==========  ==================  =========  =========  =========  =========  ==========

The run time of each revision counts from the end of the one before, its
own checks included. The project's own checks passed on each: the
four-state reset check, scan shift through all 24 chains, the floorplan
check (147 of 147; the grade and the low-power revision 148 of 148), the
equivalence checker's proof of each routed netlist against its RTL, the
router-marker and slack check, and for the low-power revision the proofs
of its two patched units against the released ones. The figures equal
release 1.3's (run R24). Each revision's sign-off took 62 to 69 minutes,
against R24's 34 a revision, with the views (base) or an arc check
(the others) beside it; the sign-off command's own check times (its
clock, constraint and SDC checks ended after 3,684 to 3,688 s of the
base's run) account for most of it.

Liberty arcs
============

.. table:: The arc check on each run

   ==========  ==================  ===========  ====================================================
   Revision    Run read            Wall time    Result
   ==========  ==================  ===========  ====================================================
   base        hawkweed_ecs        1,017 s      pass; table equal to R27's byte for byte
   production  hawkweed_ecs_eco    1,264 s      pass; table equal to R27's byte for byte
   grade       hawkweed_ecs_150    1,085 s      pass; table equal to R27's byte for byte
   low-power   hawkweed_ecs_150lp  1,051 s      pass; figures equal to those of its R23 run
   ==========  ==================  ===========  ====================================================

Each ended with ``liberty_arcs: 2747 ports compared, 2 clocks, 26
untimed in both`` (the resets compared by their delay limit). Since the
layouts and the sign-off figures are those of R27, the three tables of
the base, the production stepping and the grade are those of R27 (and of
R20's release 1.2 runs) and are not repeated here (integration notes,
section 8). The low-power revision's, read from its run here:

.. table:: Liberty minus sign-off per interface, low-power revision, slow corner, lowest / highest over its ports, ns

   ==================  =====  ===============
   Interface           Ports  Low-power
   ==================  =====  ===============
   ``ch_ctx*`` in      64     -0.416 / -0.324
   ``ch_edge_*`` in    1792   -0.399 / -0.286
   ``vec_in`` in       320    -0.436 / -0.357
   ``ahb_*`` in        39     -0.467 / -0.436
   ``scan_in`` in      24     -0.459 / -0.326
   ``ch_trim_*`` out   128    -0.114 / -0.032
   ``vec_out`` out     320    -0.099 / +0.005
   ``ahb_*`` out       34     -0.285 / -0.196
   ``scan_out`` out    24     -0.242 / -0.019
   ==================  =====  ===============

These equal the low-power column of the integration notes, section 8,
from the revision's run of R23. The low-power sign-off began at 12:26
UTC and ended at 13:15, with the grade's arc check beside it for 18
minutes; its arc check ran alone, 13:16 to 13:33.
