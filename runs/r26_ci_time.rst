.. ===========================================================================
.. r26_ci_time.rst   CI's test command with the low-power step, timed
.. ===========================================================================

=================================================
R26 CI with the low-power step, timed
=================================================

CI runs ``.ci/run`` on a clean checkout of main: it installs what is
missing and runs ``make ci``, the README's test command. The low-power
revision's flow step (``ci-lowpower``) and the README check
(``ci-docs``) joined it after the last local timing (1,213 s on commit
5d03736, with the grade's step).

Run
===

A clean clone of commit 407044b, with an empty build folder of its own,
ran::

    HOME=<new empty folder> .ci/run

Result
======

::

    === ci-docs ... === ci-lowpower
    14 passed, 0 failed

All 14 steps passed, in 3,091 s (51.5 minutes, 03:08:50 to 04:00:21 UTC,
2026-12-24). The machine was not free: the whole sign-off of run R27 (the
sign-off command at 8 jobs, on the same 15 cores) ran beside it from start
to end, so this time is longer than CI alone would take, by an amount not
measured. Among the sign-off command's steps inside CI, its routing check
of ``ci-layout`` took 956 s and the mutation check of ``ci-function``
328 s.

The CI service's own record of the landing of commit eb82d12, whose CI
already held the low-power step, is 1,712 s (28.5 minutes), and no step
was added since then but ``ci-docs``, which takes about a second.

Decision
========

The low-power flow step stays in CI: CI's own run with it took 28.5
minutes, within the 35 minutes set for CI with both grades' steps. A
local time from a clean checkout with the machine to itself was not
taken, since the sign-off run of R27 held the machine until the work was
landed; it stays open in the README.
