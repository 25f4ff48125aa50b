.. ===========================================================================
.. r32_ci_time.rst   CI's test command timed at release 1.4
.. ===========================================================================

=====================================
R32 CI's test command at release 1.4
=====================================

A clean clone of commit c59f78e, in a folder of its own with an empty
build folder, ran ``.ci/run`` with an empty HOME while the machine had no
other job. All 12 steps passed, from about 03:31 to 03:50 UTC on
2026-12-25, about 1,160 s in all:

.. table:: Step times

   ================  ======
   Step              Time
   ================  ======
   ci-docs           0 s
   ci-model          1 s
   ci-function       242 s
   ci-flow           189 s
   ci-routed         1 s
   ci-layout         493 s
   ci-early          105 s
   ci-floorplan      7 s
   ci-equivalence    18 s
   ci-production     100 s
   ci-density        2 s
   ci-handoff        1 s
   ================  ======

The steps sum to 1,159 s; the wall time runs from the clone to the
log's last write, so it is rounded. Against run R28 (commit
733a87b), the flow took 189 s instead of 341 s and the sign-off command's
layout checks 493 s instead of 875 s on this machine. The two speed-grade
steps (``make ci-grades``) were not timed.
