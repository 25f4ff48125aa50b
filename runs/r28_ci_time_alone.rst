.. ===========================================================================
.. r28_ci_time_alone.rst   CI's test command timed with the machine to itself
.. ===========================================================================

=====================================================================
R28 CI timed from a clean checkout with the machine to itself
=====================================================================

Run R26 timed ``.ci/run`` only beside a whole sign-off run. Here it ran
with nothing else on the machine, as CI runs it: a clean clone of commit
733a87b, an empty build folder of its own and an empty HOME.

Run
===

::

    HOME=<new empty folder> .ci/run

from 08:00:28 to 08:50:31 UTC on 2026-12-24. No other job ran: the
process list was empty of flow and sign-off jobs at the start, and the
next job (the sign-off run of R29) was set to start only when this one
had ended. The load average, sampled each minute, peaked at 12.7 on the
15 cores, and used memory at 7.7 GB.

A first try, at 07:53, started ``.ci/run`` with the environment cut down
to ``PATH`` and ``HOME``. Its synthesis step stopped at once, since
without ``FLOW_HOME`` the flow platform's Liberty files were not found,
and 10 of the 14 steps failed. CI's own runs have ``FLOW_HOME`` and
``PDK_ROOT`` set, which the README lists among the required tools, so
the try was stopped and the run above kept the environment as it is.

Result
======

All 14 steps passed in **3,003 s (50.1 minutes)**. The step times, from
the end time of each step's result file:

.. table:: CI steps of commit 733a87b, machine to itself

   ===============  ======  ===============================================
   Step             Time    Largest part
   ===============  ======  ===============================================
   ci-docs          1 s
   ci-model         1 s
   ci-function      323 s   mutants 322 s (bench 58 s, coverage 62 s)
   ci-flow          341 s   synthesis to GDS of the base
   ci-routed        1 s
   ci-layout        875 s   the sign-off command's routing check, 872 s
   ci-early         197 s   the sign-off command's sdc check, 195 s
   ci-floorplan     15 s
   ci-equivalence   46 s    the routed netlist's proof, 43 s
   ci-production    324 s   the production ECO and its proof
   ci-density       5 s
   ci-handoff       6 s
   ci-grade         460 s   the 150 MHz grade's flow through routing
   ci-lowpower      408 s   the low-power revision's flow through routing
   ===============  ======  ===============================================

CI's own run of the same commit, after its landing, took 3,138 s, so the
two agree within 5%. The earlier figures (995 s before the grade's step,
1,162 s and 1,213 s with it, CI's 1,712 s at eb82d12) are well below this;
the steps above were not timed one by one then, so which steps grew is
not known.

Decision
========

CI with the low-power step is over the 35 minutes that allow it, so the
low-power revision's flow step leaves CI, and ``make signoff`` alone runs
it (its sign-off target builds the revision and runs the same router
marker and slack check). Without it, CI would take about 2,595 s (43
minutes) by the step times above, still over 35 minutes, and the same
rule holds for the grade's step, so it leaves CI too: about 2,135 s (35.6
minutes) remain. Both steps stay runnable together as ``make
ci-grades``, and each CI step now prints its own wall time.

The remaining CI is over the 30 minutes that CI aims at. Its largest
step is the sign-off command's routing check of the base (872 s), which
CI must run; the other steps are those that CI must run too, and the
production stepping's ECO (324 s), kept since the hold and transition ECO
is a stage of the flow. This stays open.
