.. ===========================================================================
.. r34_ci_time.rst   CI's test command with the unit test step
.. ===========================================================================

=========================================
R34 CI's test command with the units step
=========================================

A clean clone of commit a2cd569, with an empty build folder, ran
``.ci/run`` with an empty HOME from about 07:20 to 07:38 UTC on
2026-12-25. The kit's full DRC deck ran on the grade's GDS beside it
(run R33), so the times are not those of an idle machine. All 13 steps
passed:

.. table:: Step times

   ================  ======
   Step              Time
   ================  ======
   ci-docs           1 s
   ci-model          0 s
   ci-function       258 s
   ci-units          1 s
   ci-flow           167 s
   ci-routed         1 s
   ci-layout         456 s
   ci-early          98 s
   ci-floorplan      7 s
   ci-equivalence    21 s
   ci-production     96 s
   ci-density        2 s
   ci-handoff        1 s
   ================  ======

The steps sum to 1,109 s, and the whole run took 18 minutes 29 seconds.
The new step ``units`` (the UPDATES unit test and its mutant on the base
and the low-power RTL) adds about a second. The two speed-grade steps
(``make ci-grades``) were not run.
