.. ===========================================================================
.. r25_lowpower_full_drc.rst   the kit's full DRC deck on the low-power GDS
.. ===========================================================================

============================================================
R25 The kit's full DRC deck on the low-power revision
============================================================

The release runs check each GDS with the kit's main DRC rules. The extra
rules had run to the end on the base, the production stepping and the
grade (runs R20 and R22) but never on the grade's low-power revision,
which ships as a GDS of its own.

Layout
======

``make lowpower`` rebuilt the revision from an empty build folder twice,
side by side: in the project's folder at commit 091a869 and in a clean
clone of the release 1.3 commit 91ec330. Both wrote the same DEF and
netlist, byte for byte:

::

    2f1766023836ef43f16c6f651154ba4b10acf26a1baadf85e0ec2e13324577e0  grade150lp/final/hawkweed_ecs.def
    0770eba8950acd3f996f85daa9064779481cfc23316f97e609bf6d9a0f181f6f  grade150lp/final/hawkweed_ecs.v

So the checked GDS is release 1.3's low-power layout; it differs from the
released file only in the date records of its header. The base DEF of
both folders is release 1.2's (sha256 2d709c02...3f984a0). Between the two
commits the patch file changed only in its header text, which the patch
tool does not apply, and the patched RTL is the same.

Run
===

New target ``drc-full-grade150lp`` in ci.mk, beside ``drc-full-grade150``:
sign-off's drc check on a copy of ``signoff/hawkweed_ecs_150lp.toml`` with
``extra_rules = true``, with the revision's final and synthesis folders.
It ran alone on the machine, with its own ``--out`` and 8 cores::

    make drc-full-grade150lp DRC_FULL_JOBS=8

Result
======

::

    PASS  drc          3 of 3 items passed, 5896 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    figures: drc_violations=0
      gds/wires   0 shapes of the database are missing from the GDS
      gds/cells   0 cells differ between the GDS and the database
      deck        ran 862 KLayout rules

Every marker database of the run (main rules front and back end, wells,
extra rule groups 0 to 5) holds no item. The SRAM macros are the kit's
and are not checked inside, and density is not checked, as in every
sign-off run (the block carries no fill; integration notes, section 9).

.. table:: Deck parts (from each part's own log)

   ==============  ==========  ===============
   Part            Seconds     Last memory
   ==============  ==========  ===============
   extra group 0   5,057       6.0 GB
   extra group 1   993         1.6 GB
   extra group 2   2,694       2.2 GB
   extra group 3   2,097       2.7 GB
   extra group 4   2,597       3.9 GB
   extra group 5   1,448       4.1 GB
   main, back end  1,137       3.3 GB
   main, front     959         4.0 GB
   wells           666         2.0 GB
   ==============  ==========  ===============

Wall time 98.5 minutes (01:30 to 03:08 UTC, 2026-12-24), 311 CPU minutes
(18,408 s user, 276 s system); the largest single process held 7.6 GB,
and the machine's used memory peaked at 20.9 GB, sampled once a minute.
Extra group 0 alone ran 84 minutes and set the wall time; the production
stepping's run (R22) took 56 minutes in all.

No marker, so nothing was fixed and nothing went to ``signoff/pending``.
With R20 and R22, the kit's full deck has now run to the end with no
marker on all four revisions' layouts.
