.. ===========================================================================
.. r31_release.rst   release 1.4: all four revisions from one make signoff
.. ===========================================================================

=====================================================
R31 Release 1.4: all four revisions, one make signoff
=====================================================

Run
===

A clean clone of the repository, in a folder of its own with an empty
build folder, built all four layouts at commit 068ef25 (run R30) and ran
``make signoff SIGNOFF_FLAGS="--release -j 8"``. The base's run passed
every check but two: the record check, since its setup slack had moved
from the recorded +0.543 ns to +0.702 ns, and the project's floorplan check,
which missed 1 of 147 targets (channel 7's fall queue 104 um past pair 3's
allowance). That run was stopped. The base's placement then took the
grade's corridor limit (commit 3673ef9), the base and the production
stepping were built again in both folders, the grade and the low-power
grade rebuilt to the same DEFs, and the record was written anew by the
sign-off command's ``--record`` runs of the checks that give its figures
(commit 801ffa7, run R30). The clone was fast-forwarded to commit 801ffa7,
whose layouts it had built to the same DEFs, byte for byte, as the
working folder (sha256 prefixes: base 8501fd9ad9fecb05, production
7f3b99a2c6613aa3, grade 12ca8249a8b11cb6, low-power 6e5414c3ee178f1c), and
ran the same command again, which signs off the four revisions one after
the other, each with the project's own checks. No lock lies beside that
folder, so the lock check is not applicable there; ``signoff run --only
lock`` passes for all four configurations in the project's folder.

Result
======

::

    SIGNOFF PASS hawkweed_ecs: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS hawkweed_ecs_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hawkweed_ecs_150: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hawkweed_ecs_150lp: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff: all four PASS

.. table:: Figures of the release run (sign-off command)

   ==========  ========  =========  =========  =========  =========  ===========  =======
   Revision    Period    Setup      Hold       Power      Cell area  Synthesized  IR drop
   ==========  ========  =========  =========  =========  =========  ===========  =======
   base        7.692 ns  +0.302 ns  +0.075 ns  115.49 mW  2.320 mm2  96,635       0.30%
   production  7.692 ns  +0.351 ns  +0.055 ns  115.47 mW  2.321 mm2  96,635       0.30%
   grade       6.667 ns  +0.348 ns  +0.075 ns  131.63 mW  2.345 mm2  96,953       0.38%
   low-power   6.667 ns  +0.067 ns  +0.072 ns  110.45 mW  2.305 mm2  90,120       0.35%
   ==========  ========  =========  =========  =========  =========  ===========  =======

The project's own checks passed on each: scan shift through all 24
chains, the four-state reset check (the RTL, and the patched RTL for the
low-power grade), the floorplan check (147 of 147 targets for the base and
the production stepping, 148 of 148 for both grades), the equivalence
checker's proof of each routed netlist against its RTL, the router-marker
and slack check, and for the low-power grade the proofs of its two patched
units against the released ones. The whole run took 146 minutes, from
00:49 to 03:15 UTC.

The mutation check caught 96.67% of the mutants on the base, the
production stepping and the grade, with the two survivors of run R03
(channel 6's fall trim delay line and a grid's AHB wait counter, both
without reset), numbered 8 and 94 in this draw. On the low-power grade it
caught 93.33% (at least 85% needed) and left a third survivor, number 0:
bit 21 of channel 1's register read data stuck at 0. Only UPDATES sets that
bit, after 2,097,152 trim requests, which no bench run reaches, so the
survivor stays open until a test reaches such a count. The ``rtl`` check
proved all but 76, 76, 72 and 73 of 62,180 compare points on the four
revisions; the others rest on its random runs. The static drop on VSS was
0.27%, 0.27%, 0.22% and 0.21%. The kit's full DRC deck was not run.

After each revision's sign-off, ``make liberty-arcs-REV`` and ``make
handoff-compare-REV`` ran on it in the same folder. The Liberty arc check
passed on all four (2,747 ports compared, 2 clocks, 26 untimed in both).
The hand-off comparison passed on the base, the production stepping and
the grade, and failed on the low-power grade (exit 2)::

    mode   corner check      view  sign-off     diff      low     high optimistic
    func   slow  setup    +0.078    +0.067   +0.011   -0.198   +0.027        109

Its slow view reads the worst setup slack 11 ps above sign-off's, so the
30 ps correlation margin of the hand-off constraints does not cover that
revision; the failure stands as an open item. Among the 1,000 worst
endpoints the other views leave 66 (base), 66 (production) and 130 (grade)
optimistic at the slow corner in setup, by up to 21, 21 and 112 ps. In the
base and the production stepping all have more slack than the worst; in
the grade they include sign-off's worst endpoint, a bank 3 read at
+0.348 ns, which the grade's views read at +0.456 ns, while the views' own
worst stays below sign-off's.

Release 1.4 is commit 801ffa7.
