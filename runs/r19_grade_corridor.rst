.. ===========================================================================
.. r19_grade_corridor.rst   the grade's floorplan miss and the bus corridor
.. ===========================================================================

===================================================
R19 The grade's floorplan miss and the bus corridor
===================================================

The release run R18 left one target of the grade's floorplan check
missed: channel 7's fall queue was centred at (3040, 1211) um, inside the
vector-bus corridor, where the check allows pair 3's queues up to
x = 2,999 um (the pair's column ends at 2,899 um, plus 100 um). This run
finds the cause at placement, fixes it there, and signs the grade off
again.

1. Cause
========

``flow/place.tcl`` places the cells twice: first with the pair regions,
which hold each pair's queues, context delays and bank pipeline in the
north half of its column, then, with the regions removed, an incremental
spread at 72% density from where the cells stand. Scratch copies of the
placement script wrote a DEF after each of the two steps on the grade's
floorplan (20 s a run). The centre of channel 7's fall queue, and of the
channel's other units, in x:

.. table:: Channel 7 after each placement step, um (pair 3's column ends at 2,899)

   ==========================  ===============  ===============
   Unit                        After regions    After spread
   ==========================  ===============  ===============
   ``fall_queue``              2,789            3,040
   ``rise_queue``              2,736            2,838
   ``ctx_delay``               2,709            2,818
   ``reduce``                  3,075            3,073
   ``regs``                    3,051            3,012
   ``chan_in``                 2,979            2,916
   ==========================  ===============  ===============

The queue left its region in the spread, by 250 um. The units it is wired
to, the channel's reduction (which feeds the queue) and its registers, are
in no region and sat in the corridor from the first step on: the
corridor between the bus's drop zones is as free as any other part of the
core, and it is the nearest free area to channel 7's slot. Once the
regions were gone, the queue followed them. Two probes ruled out the
timing weights: the spread without timing weights left the queue at
x = 3,008 um, and without the placer's register spreading at 3,040 um.
The base has the same pull, with its queue at 2,987 um, 12 um inside the
allowance (run R07, which also found 6 of the base's 19 overflowing gcell
edges among channel 7's queues in the corridor).

2. Fix
======

A partial placement blockage holds the corridor between the drop zones
(x 2,898.7 to 3,198.7 um, y 191.3 to 1,426.5 um) to 30% cell density
while the cells are placed and spread, and is removed before repair and
legalization (setting ``corridor_max_density``, 30 for the grade and 0 for
the base, whose DEF and netlist rebuilt byte for byte). 30% leaves room for the bus's
repeaters and for the cells of the channel beside it. Probed the same way,
a blockage in the spread alone left the queue at x = 2,836 um and the
placed wire length at 6.84 m; in both steps, at 2,826 um and 6.65 m
(7.05 m without). The flow takes the second.

.. figure:: r19_pair3.png

   Pair 3 of the routed grade: before (left, the layout of R18) and after
   (right). Bank 3 in cyan, channel 6's queues in yellow, channel 7's in
   green, the corridor between the thin lines on the right. Drawn by
   ``flow/study_images.tcl`` on each routed DEF, as ``make layout-study``
   draws it, then joined and scaled by ImageMagick (``convert BEFORE AFTER
   +append -resize 900x -colors 64``).

3. Figures
==========

The flow's figures (slow corner setup, fast corner hold with 60 ps of
uncertainty), the router's overflow against its adjusted capacity, and
the study of ``flow/study_groute.tcl`` on the global route:

.. table:: The grade before and after the fix

   ======================================  ==============  ==============
   Figure                                  Before (R18)    After
   ======================================  ==============  ==============
   placed wire length (after spread)       7.05 m          6.65 m
   placement, ideal clocks, setup          -0.835 ns       -0.836 ns
   clock tree, setup                       -0.045 ns       +0.170 ns
   global route, setup                     +0.185 ns       +0.196 ns
   global route, hold                      +0.095 ns       +0.100 ns
   edges over adjusted capacity, repaired  55 (58 tracks)  13 (14 tracks)
   queue registers in the corridor         542             107
   channel 7 queues to bank 3, mean        540.5 um        430.3 um
   routed and repaired, setup (flow)       +0.257 ns       +0.187 ns
   routed and repaired, hold (flow)        +0.075 ns       +0.055 ns
   floorplan check                         147 of 148      148 of 148
   ======================================  ==============  ==============

The queue registers in the corridor were 130 of channel 6 and 412 of
channel 7 before, and are 107 of channel 7 after. Every channel's queues
came closer to their bank (``queues.rpt`` of the study). The flow's own
routed slack fell by 70 ps, while sign-off's rose by 36 ps; the flow's
extraction and sign-off's differ net by net (run R17).

The whole sign-off of the grade on the new layout, with ``--record``
(commit 27c4775), passed, and so did every project check on it:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 515 s
   PASS  slack        36 of 36 items passed, 352 s
   PASS  clocks       16 of 16 items passed, 2014 s
   SIGNOFF PASS hawkweed_ecs_150: 30 passed; not applicable: rebuilt, levels, faults, record
   xcheck: PASS
   scan_chains: 24 chains, 19603 of 19603 scan flops
   scan-sim: PASS (2 s)
   check_floorplan: 148 passed, 0 missed
   check_flow: PASS

The equivalence checker proved the routed netlist equal to the RTL in
17 s (its line is left out above).

.. table:: Sign-off figures of the grade before and after

   ==============================  ==============  ==============
   Figure                          Before (R18)    After
   ==============================  ==============  ==============
   setup slack, slow               +0.206 ns       +0.242 ns
   hold slack, fast (60 ps)        +0.076 ns       +0.088 ns
   power, workload                 131.88 mW       130.61 mW
   standard-cell area              2.358 mm2       2.346 mm2
   wire length                     8.20 m          7.87 m
   ==============================  ==============  ==============

.. table:: Worst setup slack by class of run R14, slow corner, mode func

   ======================================  ==============  ==============
   Class                                   Before (R15)    After
   ======================================  ==============  ==============
   register read (``regs.bus_rdata``)      +0.936 ns       +0.449 ns
   bank loop (``trim_calc.s0_sum``)        +0.345 ns       +0.662 ns
   grid read (``mem_resp_rdata``)          +0.358 ns       +0.300 ns
   grid read (``read_register``)           +0.306 ns       +0.334 ns
   bank read (``b3_read_data``)            +0.206 ns       +0.242 ns
   ======================================  ==============  ==============

Bank 3's read stays the worst path. The register read lost 0.49 ns and
now ends at channel 0's registers (``bridge.req_addr[3]`` to
``g_chan[0].regs.bus_rdata[11]``), 0.21 ns above bank 3's read. The worst hold path is inside channel 7's context
delay line (``fall_line_q[64]`` to ``fall_line_q[72]``).

4. Not done
===========

The base keeps its corridor free (setting 0), since its layout is released
and must rebuild exactly; its queue stays 12 um inside the allowance, and
its corridor overflow (run R07) stays.
