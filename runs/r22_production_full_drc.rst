.. ===========================================================================
.. r22_production_full_drc.rst   the kit's full DRC deck on the production GDS
.. ===========================================================================

=========================================================
R22 The kit's full DRC deck on the production stepping
=========================================================

The release runs check each GDS with the kit's main DRC rules; the extra
rules had run to the end on the base and the grade (run R20) but never on
the production stepping, whose earlier attempts ran out of memory or time
beside other decks (integration notes, section 10).

Run
===

The production layout was rebuilt at commit 5d03736; its DEF is byte for
byte the one of release 1.2 (run R20, sha256 81830faf...e10dc0464 in both build
folders), so this GDS differs from the released one only in the date
records of its header. The deck ran alone on the machine, with its own
``--out`` and 8 cores (``DRC_FULL_JOBS``, new in ci.mk)::

    make drc-full-production DRC_FULL_JOBS=8

Sign-off's drc check read a copy of the production configuration with
``extra_rules = true``.

Result
======

::

    PASS  drc          3 of 3 items passed, 3376 s
    figures: drc_violations=0
      gds/wires   0 shapes of the database are missing from the GDS
      gds/cells   0 cells differ between the GDS and the database
      rules       ran 862 KLayout rules

No marker in any rule: the main rules and all six extra rule groups ran
to the end. Wall time 56 minutes (173 CPU minutes); the machine's used
memory peaked at 22 GB, sampled once a minute. Nothing needed a fix or a
``signoff/pending`` row.

With R20, the full deck has now run to the end on all three released
layouts (base and grade at release 1.2, production here), each with no
marker.
