.. ===========================================================================
.. r30_design_faults.rst   three RTL faults, their tests and the rebuild
.. ===========================================================================

==================================================
R30 Three RTL faults: tests, mends and the rebuild
==================================================

Run
===

Three faults of release 1.3's RTL (commit bf5278c) were worked through the
specification (design review, section 7). A test was written for each of
the two that simulation can show and run on release 1.3's RTL and on the
mended RTL, in the project's testbench (``make bench``, Verilator) and in
the simulator (``make bench-sim``), with the same verdicts. The third fault
is a timing case and is covered by its written worst case against the
constraints' bound. All four revisions were then rebuilt from the mended
RTL in the working folder (``make final production grade lowpower``), and
the sign-off command's crossings and timing checks were run on the base,
the grade and the low-power grade (``--only crossings,timing``, the
low-power grade with ``power`` too) ahead of the whole sign-off (run R31).

1. AHB transfer in the fabric reset's release
=============================================

The bus and the interconnect leave reset at the first ``fab_clk`` edge
that samples ``fab_rst_n`` high, the slave two edges later. With HREADY
driven as an interconnect with several slaves drives it, an address phase
can end at either edge. The ``reset_fab`` run now presents a write and a
read ending at each of the two edges, after GAIN of channel 0 was written
0x5B. On release 1.3's RTL::

    write at edge 1: cycle 2 had hreadyout 1 and hresp 0 instead of an ERROR's first cycle
    write at edge 1: the transfer answered OKAY, expected ERROR
    reset_fab   BENCH FAIL     (14 failures)

and GAIN still read 0x5B, so the writes were acknowledged and lost. On the
mended RTL (commit f524d89)::

    reset_fab: 12808 checks, 0 failures, 206 OKAY and 7 ERROR transfers
    reset_fab   BENCH PASS

The first rebuild stopped in placement: synthesis had merged the fabric
reset's scan multiplexer into the new start logic, which then read the
reset level, so the reset tree's head was no longer one cell. The new
registers take the slave's own out-of-reset flag instead, and the
netlist again has the two reset multiplexers. The clock tree step then
stopped because the rebuilt tree's root on ``core_clk`` is an inverter
(``sg13g2_inv_8``), and the step now finds the root's output by direction.

2. Record overtaking older samples of its stream
================================================

The ``queue`` run replays a new case, ``order``. Channel 0's rise queue
holds, for context 0x3C, an entry at trim 100, then one at trim 101, and a
record at trim 100 arrives after a trigger wrote 100 again. The generator
checks that the case reaches this situation and that the old rule gives
different end reads. On release 1.3's RTL::

    final read 1 at 40f0: expected 28000805, read 28005803
    final read 2 at 0010: expected 0000005d, read 0000005c
    final read 3 at 0020: expected 00000005, read 00000003

The old rule merged the record into the older entry, so the bank stored its
3 newest samples (tag 0) and then discarded them for the older entry's 3
(read 0x5803 in the rise half, DISCARD 3). The mended RTL (commit 5402d07)
keeps the newest sample (0x0805, DISCARD 5) and passes with 35,798 checks
and no failure. The replay cases were written again by the reference model
with the same rule. Of the earlier cases only ``queue``, ``random_a`` and
``workload`` changed, and release 1.3's RTL fails those three against the
new files.

3. Core reset stretch at 150 MHz
================================

RTL simulation resolves each synchronizer at once and cannot show this
case. The worst case, with each crossing bounded at one core period by the
constraints, is 2D + 4Tf + 4Tc until the stale request toggle is 0 at the
core, against STRETCH + 1 core periods until the core half accepts again
(plan, section 1).

.. table:: Core half of the bridge after a core reset

   ==========  ========  ==============  ===============  ===============
   Revision    Period    Toggle cleared  Stretch 16       Stretch 24
   ==========  ========  ==============  ===============  ===============
   base        7.692 ns  126.2 ns        130.8, +4.6 ns   192.3, +66.1 ns
   grade       6.667 ns  120.0 ns        113.3, -6.7 ns   166.7, +46.7 ns
   ==========  ========  ==============  ===============  ===============

The stretch is 24 cycles from commit c2c1259 on. The bound that the
argument uses is the ``set_max_delay`` between the two clocks, which the
sign-off command's timing checks (run R31).

4. Rebuild
==========

The first rebuild of all four took about 15 minutes with two flows side by
side. The first release run of the base (run R31, first attempt) then
failed twice outside the timing and layout checks: the floorplan check
missed 1 of 147 targets, since channel 7's fall queue lay at (3003, 1359)
um, 104 um past pair 3's allowance, and the record check failed because
setup had moved from the recorded +0.543 ns to +0.702 ns. The base's
placement now holds the vector bus corridor to 30% density, as the grade's
did (commit 3673ef9), and the base and the production stepping were built
again; the grade and the low-power grade rebuilt to the same DEFs.
Figures of the flow's own reports of the layouts that R31 signs off:

.. table:: Rebuilt layouts, flow reports

   ==========  ===========  =========  ==========  ==========  ================
   Revision    Synthesized  Setup WNS  Hold WNS    GR edges    Router markers
   ==========  ===========  =========  ==========  ==========  ================
   base        96,647       +0.170 ns  +0.071 ns   4           0, check passes
   production  96,647       +0.321 ns  +0.051 ns   n/a         0, check passes
   grade       96,965       +0.282 ns  +0.077 ns   27          0, check passes
   low-power   90,132       +0.108 ns  +0.081 ns   22          0, check passes
   ==========  ===========  =========  ==========  ==========  ================

GR edges are the gcell edges that global routing leaves over the router's
adjusted capacity, all with free tracks; with the corridor free the base
had 33. The base's worst setup path runs from the bridge's request address
through the register read multiplexer into channel 5's read data register,
with its capture clock 0.18 ns earlier than its launch. The floorplan
check passes 147 of 147 targets on the base.

The production ECO on the new base touched 245 cells (0.207% of 118,474,
at most 3%), moved one by 14.82 um, and added no hold buffer; its change
report passes. The base's four-state reset check, scan shift simulation
through all 24 chains and equivalence proof passed on the first rebuild.
The sign-off command's crossings check passed 8 of 8 items on the base,
the grade and the low-power grade of the first rebuild, and its
parasitics, electrical, corners and slack checks passed on all three.

The figures that the release run's record check compares were then written
anew by the sign-off command's ``--record`` runs of the checks that give
them, on the layouts above (commit 801ffa7): size, placement and routing
for the base and the production stepping, slack and power for all four.

.. table:: Recorded figures (sign-off command)

   ==========  =========  =========  =========  ===========  ===========
   Revision    Setup      Hold       Power      Cell area    Wire
   ==========  =========  =========  =========  ===========  ===========
   base        +0.302 ns  +0.075 ns  115.49 mW  2.320 mm2    7.778 m
   production  +0.351 ns  +0.055 ns  115.47 mW  2.321 mm2    7.780 m
   grade       +0.348 ns  +0.075 ns  131.63 mW  as recorded  as recorded
   low-power   +0.067 ns  +0.072 ns  110.45 mW  as recorded  as recorded
   ==========  =========  =========  =========  ===========  ===========
