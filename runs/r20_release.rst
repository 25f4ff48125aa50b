.. ===========================================================================
.. r20_release.rst   release 1.2 sign-off of all three revisions
.. ===========================================================================

=======================================
R20 Release 1.2
=======================================

A clean checkout of commit a3d171a, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS="--release -j 8"`` (94 minutes), then
``make handoff``, ``make handoff-compare``, ``make clock-report-grade150``
and ``make liberty-arcs``. Make rebuilt the base from synthesis to GDS, the
production stepping by its ECO and the 150 MHz grade from synthesis in the
base's outline, with the grade's bus corridor held to 30% density while
its cells are placed (run R19). Release 1.1 (commit 80d87be, run R18) was
already landed; this run makes release 1.2, and it signs the two released
revisions off again from the same commit.

.. code-block:: text

   === sign-off: base
   SIGNOFF PASS hawkweed_ecs: 30 passed; not applicable: frozen, rebuilt, levels, faults
   xcheck: PASS
   scan-sim: PASS (2 s)
   check_floorplan: 147 passed, 0 missed
   check_flow: PASS
   eco_report: PASS
   === sign-off: production stepping
   SIGNOFF PASS hawkweed_ecs_eco: 31 passed; not applicable: rebuilt, levels, faults
   scan-sim: PASS (2 s)
   check_floorplan: 147 passed, 0 missed
   check_flow: PASS
   === sign-off: 150 MHz speed grade
   SIGNOFF PASS hawkweed_ecs_150: 31 passed; not applicable: rebuilt, levels, faults
   xcheck: PASS
   scan-sim: PASS (2 s)
   check_floorplan: 148 passed, 0 missed
   check_flow: PASS
   signoff: all three PASS

The equivalence checker proved each routed netlist equal to the RTL, in
17, 16 and 15 s (its lines are left out above). The sign-off command
passed all three with its release bars, and the
record check passed in each against ``runs/signoff.csv`` (R12, R11b and
R19). The grade's ``[frozen]`` check passed against the base's final DEF
of the same run (ports, pins, pin order, outline). Every project check
passed on all three.

1. Figures
==========

The base rebuilt to the same DEF and netlist, byte for byte, as the
release 1.1 flow gives on this machine (commit bddee83, built at the start
of this session); its GDS differs only in the dates of the library and
structure headers (426 of 16,060,783 records). The production stepping's
ECO is unchanged. The sign-off figures of both equal those of release 1.1
in run R18, and the grade's those of its record run R19.

.. table:: Release 1.2 figures

   =================  =========  ==========  =========
   Figure             Base       Production  Grade
   =================  =========  ==========  =========
   clock period       7.692 ns   7.692 ns    6.667 ns
   setup slack        +0.547 ns  +0.567 ns   +0.242 ns
   hold slack         +0.081 ns  +0.061 ns   +0.088 ns
   hold uncertainty   40 ps      60 ps       60 ps
   cell area          2.334 mm2  2.336 mm2   2.346 mm2
   wire length        8.00 m     8.01 m      7.87 m
   power (workload)   115.47 mW  115.46 mW   130.61 mW
   static IR drop     0.44%      0.43%       0.43%
   =================  =========  ==========  =========

The grade's static drop rose from 0.31% (R18) to 0.43% (5.11 mV on VDD),
at a vector-bus flop in the north drop zone, against the 3% limit.

The grade's clocks (``make clock-report-grade150``), as arrivals at the
pins, midway between early and late:

.. code-block:: text

   sinks                      pins       min      mean       max      skew   (slow)
   core_clk registers        19527     2.179     2.280     2.391     0.212
   core_clk grid SRAMs          16     2.164     2.205     2.239     0.075
   core_clk bank SRAMs           8     0.689     0.798     0.994     0.306
   fab_clk registers            76     0.564     0.569     0.576     0.012
   sinks                      pins       min      mean       max      skew   (fast)
   core_clk registers        19527     0.953     0.998     1.038     0.085
   core_clk bank SRAMs           8     0.309     0.368     0.465     0.156

The banks are clocked 1.29 to 1.59 ns ahead of the register mean at the
slow corner, and 0.53 to 0.69 ns at the fast corner; bank 3, the worst
path, is the latest of them.

2. Hand-off views against sign-off
==================================

``make handoff-compare`` read each revision's views back, one corner a
session, and took sign-off's 1,000 worst endpoints of each mode, corner
and check. In mode func, as view minus sign-off, in ns:

.. table:: Worst view slack against sign-off's, mode func

   =======  =====  ========  ==========  ========
   Corner   Check  Base      Production  Grade
   =======  =====  ========  ==========  ========
   slow     setup  -0.121    -0.114      -0.085
   slow     hold   -0.031    -0.028      -0.045
   typical  setup  -0.012    -0.021      -0.062
   typical  hold   -0.034    -0.033      -0.038
   fast     setup  -0.018    -0.023      -0.050
   fast     hold   -0.022    -0.023      -0.041
   =======  =====  ========  ==========  ========

Every worst view slack is now under sign-off's, the grade's slow setup
view too (it was 22 ps over in R18, before the corridor fix). Per
endpoint, some stay optimistic at the slow corner, all with more slack
than the worst:

.. table:: Optimistic endpoints among sign-off's 1,000 worst, mode func

   ==============  ====================  ====================  ====================
   Corner, check   Base                  Production            Grade
   ==============  ====================  ====================  ====================
   slow setup      68, up to 24 ps       57, up to 24 ps       47, up to 22 ps
   slow hold       24, up to 48 ps       13, up to 48 ps       8, up to 11 ps
   typical setup   65, up to 10 ps       1, 2 ps               0
   typical hold    8, up to 13 ps        6, up to 13 ps        0
   fast            0                     0                     0
   ==============  ====================  ====================  ====================

The largest are bank reads into ``b3_read_data`` (+0.555 ns or more of
slack in sign-off), register reads and the grid SRAMs' byte-mask pins in
hold (+0.289 ns or more). The launch of a bank read is the bank's early
clock branch and its capture the long register tree; the flow's
extraction gives clock nets 8.3% more capacitance than sign-off's (run
R17), so the capture clock comes later in the views than in sign-off. In
mode shift, scan data inputs of the base read up to 32 ps over sign-off
at the slow corner, with 28 ns of slack, and the bridge crossings up to
7 ps at the typical and fast corners.

``make liberty-arcs`` listed the arcs of the slow models against sign-off
as in R18; for the grade it again ends with ``liberty_arcs: 1 ports
without a sign-off slack row`` (``ahb_hsize[0]``) and exit 2, which stays
a listed miss.

3. Not run
==========

The release configurations leave out the kit's extra DRC rules;
``make drc-full-base`` and ``make drc-full-grade150`` ran them outside the
release on the layouts of this run (section 4). Metal fill and the density
rules are not run (integration notes, section 9).

4. Full DRC deck
================

After the release, ``make drc-full-base`` and ``make drc-full-grade150``
ran side by side (two jobs each, up to 28 GB together) on the same layouts,
built from the same flow in the working checkout (their DEFs equal this
run's; the GDS differs only in header dates):

.. code-block:: text

   base   PASS  drc  3 of 3 items passed, 7579 s   deck: ran 862 KLayout rules
   grade  PASS  drc  3 of 3 items passed, 7794 s   deck: ran 862 KLayout rules

Both passed with the kit's extra rules, with no marker. The production
stepping's GDS was not run with them.

