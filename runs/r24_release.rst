.. ===========================================================================
.. r24_release.rst   release 1.3: all four revisions from one make signoff
.. ===========================================================================

=====================================================
R24 Release 1.3: all four revisions, one make signoff
=====================================================

Run
===

A clean clone of the repository at commit cdcbb47, in a folder of its own
with an empty build folder, built all four layouts (``make final
production grade lowpower``, 13 minutes; the low-power DEF byte for byte
that of the working folder), was fast-forwarded to commit 91ec330, whose
changes since cdcbb47 are the low-power grade's sign-off record
(``runs/signoff.csv``), documents, and the equivalence job and the
low-power sign-off target, none of them an input of a layout stage, and
ran::

    make signoff SIGNOFF_FLAGS="--release -j 8"

which signs off the base, the production stepping, the grade and the
low-power grade one after the other, each with the project's own checks.
No lock lies beside that folder, so the lock check is not applicable there;
``signoff run --only lock`` passes for all four configurations in the
project's folder.

Result
======

::

    SIGNOFF PASS hawkweed_ecs: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS hawkweed_ecs_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hawkweed_ecs_150: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hawkweed_ecs_150lp: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff: all four PASS

.. table:: Figures of the release run (sign-off command)

   ==========  ========  =========  =========  =========  =========  ===========
   Revision    Period    Setup      Hold       Power      Cell area  Synthesized
   ==========  ========  =========  =========  =========  =========  ===========
   base        7.692 ns  +0.547 ns  +0.081 ns  115.47 mW  2.334 mm2  96,495
   production  7.692 ns  +0.567 ns  +0.061 ns  115.46 mW  2.336 mm2  96,495
   grade       6.667 ns  +0.242 ns  +0.088 ns  130.61 mW  2.346 mm2  96,959
   low-power   6.667 ns  +0.193 ns  +0.086 ns  109.64 mW  2.308 mm2  90,095
   ==========  ========  =========  =========  =========  =========  ===========

The project's own checks passed on each: scan shift through all 24
chains, the four-state reset check (released RTL, and the patched RTL for
the low-power grade), the floorplan check (147 of 147 targets for the base
and the production stepping, 148 of 148 for both grades), the
equivalence checker's proof of each routed netlist against its RTL, and
the router-marker and slack check. The whole run took 135 minutes.
The proofs of the low-power grade's two patched units against the
released ones (``make lowpower-unit-equivalence``) were added to its
sign-off target after commit 91ec330 and ran in the project's folder
(run R23), not in this run.

Release 1.3 is commit 91ec330: the base and the production stepping of
release 1.1, the grade of release 1.2, and the grade's low-power revision.

The base, production and grade figures equal those of release 1.2 (run
R20); their layouts rebuilt to the DEFs of release 1.2.
