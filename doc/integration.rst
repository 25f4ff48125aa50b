.. ===========================================================================
.. integration.rst      integration of hawkweed_ecs into the chip
.. ===========================================================================

==============================
Hawkweed-ECS integration notes
==============================

Hawkweed-ECS is one flat block in IHP SG13G2 with 12 two-port SRAM macros,
clocked at 130 MHz (``core_clk``) and 50 MHz (``fab_clk``). It ships in
two revisions, the base and the production stepping, which is an ECO of
the base's routed database, in a 150 MHz speed grade that drops into the
base's slot (section 11) and in the grade's low-power revision (section
12). These notes describe release 1.4, whose RTL mends the three faults
listed in the Hawkweed-ECS design review, section 7. Its figures are
marked R30 where the flow's own reports of the release 1.4 layouts give
them, R31 where the sign-off of those layouts gives them and R33 where
the hand-off views of the same layouts give them. A figure
marked with an earlier run comes from the layout of an earlier release,
whose RTL lacks those mends.

1. Outline and pins
===================

The die is 3,209.28 x 1,617.84 um (5.192 mm2) with a core of 3,189.12 x
1,595.16 um (5.087 mm2) in every revision (R30). Pins lie on three sides,
as the table below gives. The production stepping, the speed grade and its
low-power revision have the base's outline, pins and pin order, which
sign-off's frozen check confirms (R31).

.. table:: Pin sides

   ======  ==================================================  ===========
   Side    Ports                                               Layers
   ======  ==================================================  ===========
   south   channel ports of slots 0 to 7, ``vec_out``          Metal2
   north   ``vec_in``                                          Metal2
   west    AHB port, clocks, resets, scan                      Metal3
   east    none
   ======  ==================================================  ===========

Signals route on Metal2 to TopMetal1. TopMetal2 is left to the chip.

2. Supply
=========

The block's supply pins are its TopMetal2 horizontal straps (4.0 um wide,
75.6 um pitch). The chip's grid must connect every strap from above or at
the strap ends. The static drop limit is 3% of the supply per rail. The
table below gives the block's own static drop, fed over its 21 TopMetal2
pin shapes rather than the chip's bumps, which leaves the rest of the
budget to the chip's grid (R31). The largest drop of every revision lies at
the east edge of the block.

.. table:: Static drop of each rail

   ==========  ================  ================
   Revision    VDD               VSS
   ==========  ================  ================
   base        0.30% (3.65 mV)   0.27% (3.29 mV)
   production  0.30% (3.65 mV)   0.27% (3.29 mV)
   grade       0.38% (4.51 mV)   0.22% (2.59 mV)
   low-power   0.35% (4.21 mV)   0.21% (2.48 mV)
   ==========  ================  ================

3. Clocks
=========

Both clocks enter on the west side and are asynchronous to each other. The
insertion delay and skew in this section are given by the clock report
(``make clock-report``) in mode func, with the rising edge midway between
early and late (R30). The table below gives those of the base.

.. table:: Clock insertion delay, base revision

   ===================  =====  ==========  ========  ==========  ========
   Sinks                Pins   Slow mean   Slow      Fast mean   Fast
                                           skew                  skew
   ===================  =====  ==========  ========  ==========  ========
   core_clk registers   19527  1.734 ns    0.216 ns  0.789 ns    0.080 ns
   core_clk grid SRAMs  16     1.690 ns    0.058 ns  0.773 ns    0.030 ns
   core_clk bank SRAMs  8      0.940 ns    0.524 ns  0.433 ns    0.228 ns
   fab_clk registers    79     0.512 ns    0.008 ns  0.228 ns    0.007 ns
   ===================  =====  ==========  ========  ==========  ========

The four bank macros are clocked 0.513 to 1.037 ns ahead of the register
mean at the slow corner (0.230 to 0.459 ns at fast), bank 0 the least, on
early branches that tap the tree, because the bank read does not close on
a balanced tree. The chip's tree must treat ``core_clk`` as one sink with
the insertion delay above and must not balance into the block.

The ECO leaves the clock tree as it is. The production layout's report
differs from the base's by at most 2 ps, as the table below gives.

.. table:: Clock insertion delay, production revision

   ===================  =====  ==========  ========  ==========  ========
   Sinks                Pins   Slow mean   Slow      Fast mean   Fast
                                           skew                  skew
   ===================  =====  ==========  ========  ==========  ========
   core_clk registers   19527  1.734 ns    0.216 ns  0.789 ns    0.080 ns
   core_clk grid SRAMs  16     1.691 ns    0.060 ns  0.773 ns    0.030 ns
   core_clk bank SRAMs  8      0.940 ns    0.524 ns  0.434 ns    0.228 ns
   fab_clk registers    79     0.512 ns    0.008 ns  0.228 ns    0.007 ns
   ===================  =====  ==========  ========  ==========  ========

4. Port timing
==============

Input and output delays count from the mean register clock arrival of
their clock. The written constraints name one register clock pin per clock
as the reference. The table below gives each interface's budget and the
worst setup slack over its ports at the slow corner in mode func, timed
again port by port by ``flow/port_slack.tcl`` from each revision's
sign-off run (R31).

.. table:: Port budgets

   =============  =====  ==========  =========  ==========  ===============  ============
   Interface      Clock  External    Base       Production  Grade (150 MHz)  Low-power
   =============  =====  ==========  =========  ==========  ===============  ============
   ``ch_ctx*``    core   3.5 ns in   +2.458 ns  +2.545 ns   +1.427 ns        +1.458 ns
   ``ch_edge_*``  core   3.5 ns in   +2.578 ns  +2.578 ns   +1.384 ns        +1.169 ns
   ``ch_trim_*``  core   3.8 ns out  +0.420 ns  +0.421 ns   +0.691 ns        +0.550 ns
   ``vec_in``     core   3.1 ns in   +2.966 ns  +2.966 ns   +1.745 ns        +1.809 ns
   ``vec_out``    core   3.1 ns out  +3.443 ns  +3.444 ns   +2.216 ns        +2.404 ns
   ``ahb_*`` in   fab    9.0 ns in   +8.355 ns  +8.355 ns   +8.347 ns        +8.164 ns
   ``ahb_*`` out  fab    9.0 ns out  +8.275 ns  +8.135 ns   +8.175 ns        +8.279 ns
   =============  =====  ==========  =========  ==========  ===============  ============

The table below gives each revision's worst setup slack over every mode
and corner, which lies at the slow corner in mode func, and its worst hold
slack, which lies at the fast corner (R31). Hold is timed with 40 ps of
uncertainty in the base and 60 ps in the other revisions.

.. table:: Worst slack and its endpoint

   ==========  =========  ====================================  =========  =======================================
   Revision    Setup      Setup endpoint                        Hold       Hold endpoint
   ==========  =========  ====================================  =========  =======================================
   base        +0.302 ns  ``g_chan[5].regs.bus_rdata[2]``       +0.075 ns  ``g_chan[3].chan_in.ctx_q[3]``
   production  +0.351 ns  ``g_bank[1].bank.b1_addr[2]``         +0.055 ns  ``g_chan[3].chan_in.ctx_q[3]``
   grade       +0.348 ns  ``g_bank[3].bank.b3_read_data[16]``   +0.075 ns  ``g_chan[3].grid.sram.macro/B_DIN[9]``
   low-power   +0.067 ns  ``g_bank[3].bank.b3_read_data[17]``   +0.072 ns  ``g_chan[0].chan_in.edge_meas_q[8]``
   ==========  =========  ====================================  =========  =======================================

The base's worst setup path runs from the bridge's address register to
channel 5's register read data, and the production stepping's from
channel 3's fall queue to bank 1's address. In the grade and its
low-power revision it is bank 3's read. Hold is worst on channel 3's
context input (``ch_ctx[27]``) in the base and the production stepping, on
the write data of channel 3's grid SRAM in the grade, and on the scan path
from ``scan_in[0]`` into channel 0's edge registers in the low-power
revision.

5. Resets
=========

``core_rst_n`` and ``fab_rst_n`` are asserted asynchronously and released
through two-stage synchronizers, which ``scan_mode`` bypasses. Either order
of release is allowed. After a core reset the block clears its memories for
512 cycles. AHB transfers receive ERROR after the core reset is released for
at most the window given in interface section 9.3.

6. Scan
=======

The block has 24 scan chains of the same lengths in every revision, as the
table below gives (R30). ``scan_en`` and ``scan_mode`` are 0 in operation
and 1 during shift, at 25 MHz on both clocks.

.. table:: Scan chains

   ===========  ======  ============  ==========
   Chains       Length  Clock         Ports
   ===========  ======  ============  ==========
   0 to 22      849     ``core_clk``  scan_in/out[0:22]
   23           79      ``fab_clk``   scan_in/out[23]
   ===========  ======  ============  ==========

7. Revisions
============

The production stepping is an ECO of the base's routed database with a hold
uncertainty of 60 ps and a maximum transition of 0.8 ns. The speed grade
is the same RTL built anew at 6.667 ns in the base's die and core, and its
low-power revision the RTL with clock gates on seven register groups built
the same way (section 12). The table below gives how each is rebuilt.

.. table:: Revisions

   ==========  =============================  =====================  ======================================
   Revision    Constraints                    Rebuilt by             Sign-off configuration
   ==========  =============================  =====================  ======================================
   base        ``constraints/``               ``make final``         ``signoff/hawkweed_ecs.toml``
   production  ``eco/`` over the base's       ``make production``    ``signoff/hawkweed_ecs_eco.toml``
   grade       ``grade150/`` over the base's  ``make grade``         ``signoff/hawkweed_ecs_150.toml``
   low-power   the grade's                    ``make lowpower``      ``signoff/hawkweed_ecs_150lp.toml``
   ==========  =============================  =====================  ======================================

The ECO repairs transitions only. Its own timing of the base's parasitics
gives a worst hold slack of +0.051 ns at 60 ps of uncertainty and no
endpoint that misses hold, so no hold repair runs (R30). The repair aims
20% under the 0.8 ns limit (at 0.64 ns) in modes func and shift, and once
more with the case analysis on ``scan_en`` and ``scan_mode`` lifted, so
that the scan enable tree, which the base keeps from timing repair, gets
repeaters. The clock tree's cells are locked, and only added and resized
cells are placed.

A resized cell that moves more than five rows (18.9 um) goes back to its
master and place. So does one whose paths keep less hold slack than the
base's worst plus 80 ps (+0.131 ns), because a larger driver speeds up
every short path through it. Where a restored cell drives a load over
0.64 ns, its farther half of loads gets a buffer of its own. The table
below gives the cells that the ECO changes among the base's 118,474 (R30).

.. table:: Cells changed by the ECO

   ==========================================  ===========================
   Change                                      Cells
   ==========================================  ===========================
   added                                       187
   added as buffers on restored cells' nets    8 of the 187
   added as hold buffers                       0
   resized                                     57
   moved, master unchanged                     1
   touched in all                              245 (0.207%)
   restored after a move over 18.9 um          2
   restored under +0.131 ns of hold slack      7 (one also moved too far)
   ==========================================  ===========================

The largest move is 14.82 um, of a resized NOR gate (R30). Setup is met at
every corner with the base's setup uncertainties, by +0.351 ns at worst.
The equivalence checker proves the stepping's netlist equivalent to the
RTL with ``scan_en`` and ``scan_mode`` at 0, and sign-off's frozen check
finds no change against the base in ports, pins, pin order, outline, clock
tree or logic (R31).

8. Hand-off views
=================

``make handoff`` writes the views of each revision to
``build/handoff/base``, ``build/handoff/production``,
``build/handoff/grade150`` and ``build/handoff/grade150lp``, with the file
names below.

.. table:: Views

   ==========================  ===================================================
   View                        Contents
   ==========================  ===================================================
   ``.gds``, ``.def``, ``.v``  layout and netlist of the final stage
   ``.lef``                    abstract with the occupied layers bloated
   ``_slow/_typ/_fast.lib``    timing model of each corner
   ``_slow/_typ/_fast.spef``   parasitics; the typical file is the nominal extraction
   ``_func/_shift.sdc``        mode constraints with resolved reference pins
   ==========================  ===================================================

Each timing model is written in its own session from constraints without
port driving cells. It holds port arcs and checks but leaves out exceptions
with ``-through`` or ``-to``, so it may be too tight. The SRAMs are timed
with the kit's Liberty views at each corner (fast at -55 C).

The parasitics are extracted from each revision's DEF with the kit's rules
and cut resistances, as sign-off extracts them, and equal sign-off's files
at all three corners. The budgets of the mode constraints count from one
reference pin for all corners, so port paths read up to 1.6 ps off
sign-off, either way, while register-to-register paths agree within
0.003 ps (run R33). Every clock uncertainty of the handed-off SDC is
therefore raised by a correlation margin of 5 ps. ``make handoff-compare``
reads each revision's views back with a plain timer, one corner a session
as they are written, and compares them with the revision's last sign-off
run over sign-off's 1,000 worst endpoints of each mode, corner and check.
It fails if a worst view slack is above sign-off's by more than the last
place of sign-off's tables (1e-6 ns). Against the sign-off runs of release
1.4 (R31) it passed on all four revisions, and no endpoint was optimistic
(R33). The table below gives each worst view slack minus sign-off's.

.. table:: Worst view slack minus sign-off's, mode func, R33, ns

   =======  =====  ========  ==========  ========  =========
   Corner   Check  Base      Production  Grade     Low-power
   =======  =====  ========  ==========  ========  =========
   slow     setup  -0.005    -0.005      -0.005    -0.005
   slow     hold   -0.005    -0.005      -0.005    -0.005
   typical  setup  -0.005    -0.005      -0.006    -0.006
   typical  hold   -0.005    -0.005      -0.005    -0.006
   fast     setup  -0.006    -0.006      -0.005    -0.004
   fast     hold   -0.006    -0.006      -0.005    -0.004
   =======  =====  ========  ==========  ========  =========

In mode ``shift`` the worst setup paths are the bridge crossings under
``set_max_delay``, which take no clock uncertainty, and the views read them
as sign-off does. The Liberty models carry no margin.

``make liberty-arcs`` compares every port's arc of each slow model with the
figure that the revision's sign-off run implies at the same port. The run's
netlist, parasitics and applied constraints are timed again, one corner a
session, by ``flow/port_slack.tcl``, which writes every port's worst setup
slack. For an input, the implied setup to the clock port is T - (L + B +
slack), with L the mean register clock arrival and B the budget. For an
output, the implied clock to output is T + L - B - U - slack, with U the
setup uncertainty. The check fails where a port is timed in one and not in
the other, or is missing from one. On all four revisions it compared 2,747
ports (the two resets by their delay limit), found the two clock ports as
clocks in both and 26 ports untimed in both (the 24 unread AHB inputs,
``scan_en`` and ``scan_mode``), and passed (the sign-off runs of R31 and
the views of R33). The models hold neither the uncertainty nor the port
driver, and sign-off adds a 5% derate, so its figures are larger, as the
table below gives (R33).

.. table:: Liberty minus sign-off per interface, slow corner, lowest to highest over its ports, ns

   ==================  =====  ===============  ===============  ===============  ===============
   Interface           Ports  Base             Production       Grade            Low-power
   ==================  =====  ===============  ===============  ===============  ===============
   ``ch_ctx*`` in      64     -0.305 / -0.291  -0.305 / -0.291  -0.361 / -0.340  -0.343 / -0.325
   ``ch_edge_*`` in    1792   -0.311 / -0.291  -0.311 / -0.291  -0.361 / -0.339  -0.343 / -0.324
   ``vec_in`` in       320    -0.363 / -0.291  -0.363 / -0.291  -0.393 / -0.341  -0.396 / -0.325
   ``ahb_*`` in        39     -0.463 / -0.456  -0.463 / -0.456  -0.509 / -0.504  -0.599 / -0.591
   ``scan_in`` in      24     -0.457 / -0.292  -0.457 / -0.292  -0.504 / -0.342  -0.590 / -0.326
   ``ch_trim_*`` out   128    -0.204 / -0.116  -0.204 / -0.116  -0.145 / -0.095  -0.161 / -0.108
   ``vec_out`` out     320    -0.131 / -0.072  -0.131 / -0.072  -0.113 / -0.052  -0.121 / -0.069
   ``ahb_*`` out       34     -0.281 / -0.220  -0.287 / -0.220  -0.240 / -0.180  -0.155 / -0.095
   ``scan_out`` out    24     -0.237 / -0.094  -0.237 / -0.094  -0.183 / -0.090  -0.175 / -0.083
   ==================  =====  ===============  ===============  ===============  ===============

The model figures are in ns at 40 ps transitions and a 10 fF load.

9. Fill and density
===================

The block is handed off without metal fill. The chip's fill and its
density checks must cover the block's area. The table below gives the
drawn metal of each routing layer of the base over the box of the core
rows (section 1) and the lowest and highest share in the kit's density
windows of 800 um at a step of 400 um, measured on the GDS by
``make metal-density`` (R30). The production stepping differs from the
base by at most 0.01 points over the core and 0.08 points in any window.

.. table:: Metal density over the core, base, before fill

   ==========  ===========  ===========  ===========  ====================
   Layer       Core         Window min   Window max   Kit's rule (min/max)
   ==========  ===========  ===========  ===========  ====================
   Metal1      30.80%       25.65%       32.99%       35/60% chip, 25/75% window
   Metal2      16.13%       10.27%       18.92%       35/60% chip, 25/75% window
   Metal3      18.02%       8.85%        21.47%       35/60% chip, 25/75% window
   Metal4      19.91%       11.74%       23.29%       35/60% chip, 25/75% window
   Metal5      11.49%       8.41%        15.41%       35/60% chip, 25/75% window
   TopMetal1   14.63%       10.16%       17.05%       25/70% chip
   TopMetal2   10.53%       10.50%       10.50%       25/70% chip
   ==========  ===========  ===========  ===========  ====================

The speed grade and its low-power revision give the figures below,
measured the same way (R30).

.. table:: Metal density over the core, speed grade and low-power revision, before fill

   ==========  ==========  ==========  ==========  ==========  ==========  ==========
   Layer       Grade       Grade       Grade       Low-power   Low-power   Low-power
               core        window min  window max  core        window min  window max
   ==========  ==========  ==========  ==========  ==========  ==========  ==========
   Metal1      30.93%      25.67%      33.14%      30.71%      25.39%      33.02%
   Metal2      16.16%      9.77%       19.10%      16.02%      9.68%       18.88%
   Metal3      18.03%      8.72%       21.47%      17.71%      7.90%       21.09%
   Metal4      19.73%      12.15%      23.17%      19.32%      11.34%      22.02%
   Metal5      12.01%      9.03%       16.56%      11.64%      8.63%       16.40%
   TopMetal1   14.81%      10.88%      17.52%      14.52%      10.28%      16.07%
   TopMetal2   10.53%      10.50%      10.50%      10.53%      10.50%      10.50%
   ==========  ==========  ==========  ==========  ==========  ==========  ==========

Before fill, every layer of every revision lies under the kit's minimum
over the whole area (rules M1.j to M5.j, TM1.c, TM2.c), and Metal2 to
Metal5 under the window minimum (M2Fil.h to M5Fil.h). No maximum is
reached. The lowest windows lie in the north-east corner for Metal2 to
Metal4, where the vector bus corridor holds few cells, and in the north
row, over the banks, for Metal5. The kit's window rules cover Metal1 to
Metal5 only, so the window figures of TopMetal1 and TopMetal2 are given
for information.

10. Design rule checks
======================

Every sign-off run checks each GDS with the kit's main rules, and the
release configurations leave the kit's extra rules out for run time. In
run R31 sign-off's drc check passed on all four revisions: the 590 rules
of the main deck gave no marker, and no shape or cell differs between the
GDS and the database. The SRAM macros are black boxes that the check does
not enter, and density is not checked (section 9).
``make drc-full`` runs sign-off's drc check with them on each revision's
GDS, from a copy of the revision's configuration with ``extra_rules``
set. On release 1.4's layouts all 862 rules of the kit's deck, the extra
rules included, ran to the end with no marker on every revision, as the
table below gives (R33). Two decks side by side at four jobs each, with
the hand-off runs beside them, took up to 41 GB of the machine's 47.

.. table:: Full DRC deck on release 1.4

   ==========  ==================  ====  ========  =======
   Revision    DEF sha256 begins   Jobs  Time      Markers
   ==========  ==================  ====  ========  =======
   base        8501fd9ad9fecb05    4     3,528 s   0
   production  7f3b99a2c6613aa3    4     3,162 s   0
   grade       12ca8249a8b11cb6    8     3,091 s   0
   low-power   6e5414c3ee178f1c    4     3,166 s   0
   ==========  ==================  ====  ========  =======

11. 150 MHz speed grade
=======================

The speed grade runs ``core_clk`` at 150 MHz (6.667 ns) for a tester that
drives its pins at up to 1.2 Gb/s. Function, edges per channel, updates
per cycle, latencies in cycles, port budgets in ns, the fabric and shift
clocks, scan, IR drop limit and layers are those of the base. It follows
the production stepping's rules: 60 ps of hold uncertainty on every clock
and a maximum transition of 0.8 ns. Outline, pins and pin order are the
base's, so it drops into the base's slot without a change to the chip's
floorplan.

The RTL is the frozen one. Synthesis ran at the new period, the die and
core were read from the base's layout, and the grade's settings
(``grade150/settings.tcl``) change only the clock tree and the scan
enable repair (run R15). Its placement holds the vector-bus corridor as
the base's does (section 13). The grade is rebuilt by ``make grade`` into
``build/grade150`` and signed off by ``make signoff-grade``. Its clock
insertion delay and skew are given below (R30).

.. table:: Clock insertion delay, speed grade

   ===================  =====  ==========  ========  ==========  ========
   Sinks                Pins   Slow mean   Slow      Fast mean   Fast
                                           skew                  skew
   ===================  =====  ==========  ========  ==========  ========
   core_clk registers   19527  2.334 ns    0.209 ns  1.011 ns    0.089 ns
   core_clk grid SRAMs  16     2.170 ns    0.131 ns  0.947 ns    0.057 ns
   core_clk bank SRAMs  8      0.803 ns    0.176 ns  0.360 ns    0.083 ns
   fab_clk registers    79     0.570 ns    0.011 ns  0.239 ns    0.014 ns
   ===================  =====  ==========  ========  ==========  ========

The bank macros are clocked 1.436 to 1.611 ns ahead of the register mean
at the slow corner (0.609 to 0.693 ns at fast), bank 2 the least (R30).
Two clock buffers stand between the root net and the rest of the tree, so
that the registers are clocked later while the banks' branches tap the
tree near its root: bank 3 on the root net, banks 0 and 1 behind the two
buffers and bank 2 one stage below them. The branches are built of
``sg13g2_buf_16`` every 700 um. The chip's tree treats the grade's
``core_clk`` as one sink with the insertion delay above.

The grade's port slack and worst paths are given in section 4 and its
static drop in section 2. Its power on the workload is 131.63 mW at the
typical corner, against 115.49 mW for the base and 115.47 mW for the
production stepping (R31).

12. Low-power revision of the 150 MHz grade
===========================================

The low-power revision is the speed grade with clock gates on seven
register groups that the workload clocks in every cycle but rarely
changes: the lane accept and reject counters, the update and drop counters
and the read data of each channel's registers, and each grid's override
value (2,944 flops behind 168 new gates, as run R23 counted them). Each
gate's enable is the register's load condition in the released RTL, with ``scan_en`` on the
gate's test enable, so every register holds the same value in every cycle,
and every counter and register read gives the same word in the same cycle
as in the grade. Period, limits, port budgets, latencies, scan chains,
outline, pins and pin order are the grade's (section 1). Only its hold
multiplexers go, so synthesis gives 90,132 cells against the grade's
96,965 (R30). Sign-off gives 2.305 mm2 of cell area against the grade's
2.345 mm2 (R31). Its starting
utilization in the base's core, counted as the floorplan counts it (scan
flops, cells and macros over the core), is 60.95%, against 62.04% for the
grade, and its placed layout reaches 64.81%
(``build/grade150lp/floorplan/reports/core_size.rpt`` and
``place/reports/utilization.rpt``, R30).

It is built by ``make lowpower`` into ``build/grade150lp``: the patch
``grade150lp/rtl.patch`` is applied to a copy of ``rtl/``, and the grade's
flow runs on it with the grade's constraints and settings and those of
``grade150lp/settings.tcl`` (none differ yet). ``make signoff-lowpower``
signs it off with ``signoff/hawkweed_ecs_150lp.toml``, whose locked limits
are the grade's plus ``power_mw`` at most 115.5. The equivalence checker
proves its routed netlist equivalent to the patched RTL with ``scan_en``
and ``scan_mode`` at 0, and the two patched units (``ecs_chan_regs`` and
``ecs_grid``) equivalent to the released ones from a reset with
``scan_en`` at 0 (``make lowpower-unit-equivalence``, R31). A proof of the
released RTL against the whole netlist, tried in run R23, was not decided.

The table below gives the power on the workload by the classes of
sign-off's power check, in mode func at the typical corner (R31).

.. table:: Power on the workload by class, mW

   ==================================================  ======  =========
   Class                                               Grade   Low-power
   ==================================================  ======  =========
   Sequential cells (``sequential_power_mw``)          74.16   57.19
   Clock tree buffers and gates (``clock_power_mw``)   32.80   28.70
   SRAM macros (``macro_power_mw``)                    19.17   19.17
   Combinational cells (``combinational_power_mw``)    5.50    5.39
   Total (``power_mw``)                                131.63  110.45
   ==================================================  ======  =========

The revision's clock report (``make clock-report-grade150lp``) gives the
insertion delay and skew below (R30).

.. table:: Clock insertion delay, low-power revision

   ===================  =====  ==========  ========  ==========  ========
   Sinks                Pins   Slow mean   Slow      Fast mean   Fast
                                           skew                  skew
   ===================  =====  ==========  ========  ==========  ========
   core_clk registers   19527  2.297 ns    0.234 ns  0.991 ns    0.112 ns
   core_clk grid SRAMs  16     2.252 ns    0.097 ns  0.967 ns    0.036 ns
   core_clk bank SRAMs  8      1.065 ns    0.177 ns  0.476 ns    0.085 ns
   fab_clk registers    79     0.675 ns    0.019 ns  0.309 ns    0.010 ns
   ===================  =====  ==========  ========  ==========  ========

The bank macros are clocked 1.142 to 1.318 ns ahead of the register mean
at the slow corner (0.471 to 0.556 ns at fast), bank 3 the least, and all
four branches tap the tree one stage below the root delay (R30). Its port
slack and worst paths are given in section 4 and its static drop in
section 2. The chip treats the revision as a drop-in for the grade and the
base, with 21.2 mW less on the board's supply than the grade (R31).

13. Known limits
================

- The bank's 2-bit trim tag misses trim changes by multiples of 4
  (interface section 6.1, run R09).
- The block carries no metal fill, and every layer is under the kit's
  density minimum before fill (section 9).
- Mutant 7 survives and is undecided by the equivalence checker
  (run R03).
- Every revision holds the vector-bus corridor between its drop zones to
  30% cell density while the cells are placed, which keeps channel 7's
  queues in their slot beside bank 3 (runs R19, R30). Global routing
  leaves gcell edges over the router's adjusted capacity, all with free
  tracks: 4 in the base, 27 in the speed grade and 22 in its low-power
  revision (R30).
- A net that the production ECO splits makes its near loads faster, which
  the ECO's restore rule does not see. In release 1.4's stepping the
  largest such loss is 157 ps, to +0.147 ns, and the lowest endpoint that
  lost hold slack ends at +0.073 ns, above the base's +0.055 ns at the
  same uncertainty (run R33).
- The low-power revision leaves the grids' response read data ungated,
  and the released RTL is proven equal to it unit by unit, not in one
  proof of the top (section 12, run R31).
