.. ===========================================================================
.. r33_handoff_parasitics.rst   hand-off parasitics, unit test and full DRC
.. ===========================================================================

====================================================================
R33 Hand-off parasitics, UPDATES unit test and full DRC, release 1.4
====================================================================

Release 1.4's run R31 left three items open: ``make handoff-compare``
failed on the low-power revision, a mutant of the low-power draw survived,
and the kit's full DRC deck had not run on the new layouts. This record
covers all three, on the layouts of release 1.4.

Layouts
=======

The working folder at commit 774628b rebuilt the four layouts, since the
interface document (read by the floorplan for its port tables) and the
production ECO script changed in text only. All four DEFs equal release
1.4's byte for byte:

::

    8501fd9ad9fecb05...  build/final/hawkweed_ecs.def
    7f3b99a2c6613aa3...  build/production/hawkweed_ecs.def
    12ca8249a8b11cb6...  build/grade150/final/hawkweed_ecs.def
    6e5414c3ee178f1c...  build/grade150lp/final/hawkweed_ecs.def

So the sign-off runs of R31, in the clean clone of commit 801ffa7, are the
sign-off of these layouts, and the comparisons below read them.

Hand-off parasitics
===================

Cause
-----

The views took their parasitics from the router's extraction. With the
kit's rules and cut resistances it gave the low-power layout more
capacitance than sign-off's extraction, net by net:

.. table:: Router's extraction against sign-off's, low-power layout, slow corner

   ===============  =======  ============================
   Nets             Count    Router's over sign-off's
   ===============  =======  ============================
   all              118,688  +2.7%
   clock            4,724    +8.2%
   ===============  =======  ============================

A bank read launches on the bank's early clock branch and is captured at
the end of the register tree, so more clock capacitance moves the capture
later and makes the views optimistic there (R31: up to 112 ps in the
grade, 11 ps at the low-power revision's worst endpoint).

Fix
---

``flow/handoff_parasitics.tcl`` reads each revision's DEF into OpenROAD and
runs the flow's own extraction procedure (``flow/parasitics.tcl``: kit
rules, cut resistances from the technology LEF, 1.12 and 0.88 of the
capacitance at the slow and fast corners). Its files equal sign-off's
``parasitics/*.spef`` of R31 at all three corners of all four revisions,
line for line, but for the date line. The timing models and constraints
are then written from them as before.

Correlation margin
------------------

The comparison was run three times on the new parasitics:

.. table:: Worst view slack minus sign-off's over the 1,000 worst endpoints

   ==========  ===========================  ===================================  ==========
   Margin      Mode func                    Endpoints optimistic                 Result
   ==========  ===========================  ===================================  ==========
   30 ps       -0.029 to -0.031 ns          none beyond 1e-6 ns                  FAIL
   none        -0.001 to +0.001 ns          port paths, up to 1.6 ps             FAIL
   5 ps        -0.004 to -0.006 ns          none                                 PASS
   ==========  ===========================  ===================================  ==========

With 30 ps the only failures were the bridge crossings of mode ``shift``,
which take no clock uncertainty: the views' unrounded worst lay up to
4e-7 ns above sign-off's six-decimal table. The comparison now takes a
view within one unit of that last place as equal, and its test has a case
each side of that line. Without a margin, register-to-register endpoints
agree with sign-off within 0.003 ps and port paths within 1.6 ps either
way, because the hand-off constraints count every port budget from one
reference pin for all corners. The margin of 5 ps covers that.

Result
------

``make handoff-compare`` with the sign-off runs of R31, at 5 ps:

::

    base        func slow setup  +0.297  +0.302  -0.005 ... PASS, no worst view slack above sign-off's
    production  func slow setup  +0.346  +0.351  -0.005 ... PASS
    grade150    func slow setup  +0.343  +0.348  -0.005 ... PASS
    grade150lp  func slow setup  +0.062  +0.067  -0.005 ... PASS

No endpoint among sign-off's 1,000 worst of any mode, corner and check is
optimistic in any revision. ``make liberty-arcs`` with the same runs and
the new models compared 2,747 ports on each revision, found the two clocks
in both and 26 ports untimed in both, and passed.

UPDATES unit test
=================

The low-power draw of R31 left channel 1's register read data bit 21 stuck
at 0. Only UPDATES sets that bit, after 2^21 counted updates. The
top-level testbench runs some 18,600 core cycles a second in the sign-off
command's Verilator build (the workload run simulates 123.9 us a second
at 6.667 ns), so 2^21 cycles would take about 113 s, against the
40 s that all its runs together may take.

``tests/units/tb_chan_regs_updates.sv`` instantiates the channel registers
of channel 1 alone, counts 2^21 + 5 updates in bursts with idle gaps and
reads UPDATES through the register bus at 1,000, 2^20, 2^21 - 1, 2^21 and
2^21 + 5. Each run takes about 0.2 s in the simulator.

::

    make unit-updates                 one below 2^21: UPDATES 001fffff
                                      at 2^21: UPDATES 00200000
                                      2^21 + 5: UPDATES 00200005
                                      UNIT PASS
    make unit-updates-mutant          at 2^21: UPDATES read 00000000, expected 00200000
                                      UNIT FAIL, caught

The same two targets pass on the low-power revision's patched RTL, where
the mutant is also caught. Both run in CI step ``units``. The sign-off
command's mutation check runs only the top-level testbench and still
counts the mutant as a survivor.

Full DRC deck
=============

``make drc-full-base DRC_FULL_JOBS=4`` ran in the clean clone of release
1.4 on its base GDS:

::

    PASS  drc          3 of 3 items passed, 3528 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
      gds/wires   0 shapes of the database are missing from the GDS
      gds/cells   0 cells differ between the GDS and the database
      deck        ran 862 KLayout rules

The other three revisions followed, the production stepping and the
low-power revision side by side at four jobs each, then the grade at
eight jobs while CI's test command ran beside it (run R34). The
low-power run's first start, beside the base, was stopped after
20 minutes when the machine's memory reached 41 of 47 GB with the
hand-off runs, and was started again.

.. table:: Full DRC deck on release 1.4's layouts

   ==========  ==================  ====  ========  =======
   Revision    DEF sha256 begins   Jobs  Time      Markers
   ==========  ==================  ====  ========  =======
   base        8501fd9ad9fecb05    4     3,528 s   0
   production  7f3b99a2c6613aa3    4     3,162 s   0
   grade       12ca8249a8b11cb6    8     3,091 s   0
   low-power   6e5414c3ee178f1c    4     3,166 s   0
   ==========  ==================  ====  ========  =======

In every run all 862 rules ran, no shape or cell differs between the GDS
and the database, and every marker database (main rules front and back
end, wells, extra groups 0 to 5) holds no item.

ECO hold comparison
===================

Run R16 compared the hold slack of every endpoint before and after the
production ECO on release 1.3. On release 1.4, ``make signoff-eco-input``
timed the base layout under the stepping's limits (its electrical check
fails on the base's transitions, which the ECO mends, as expected), and
``scripts/hold_compare.py`` read it against the stepping's sign-off of
R31:

::

    input's worst hold        +0.0549 ns
    result's worst hold       +0.0548 ns  func g_chan[3].chan_in.ctx_q[3]$_DFF_PP0_/D
    endpoints changed         22946 (20698 lost slack, tolerance 0.001 ns)
    hold_compare: PASS, 0 changed endpoints under the input's worst

The largest loss is 157 ps, on a scan input of channel 5's offset register
(+0.304 to +0.147 ns), and the lowest endpoint that lost slack is grid 4's
SRAM address bit 5 (+0.0885 to +0.0730 ns).

Released RTL against the low-power netlist
==========================================

``make lowpower-rtl-equivalence`` ran once on release 1.4's low-power
netlist, with both resets held for 4 ticks, as in its last try of R23.
The equivalence checker used up its 30-minute wall budget and gave no
answer (exit 2 after 1,793 s), so the target fails, as on release 1.3.
The two patched units stay proven equal to the released ones unit by unit
(``make lowpower-unit-equivalence``, R31).
