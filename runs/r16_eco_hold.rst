.. ===========================================================================
.. r16_eco_hold.rst   production ECO without loss of hold margin
.. ===========================================================================

=============================================
R16 Production ECO without loss of hold margin
=============================================

Run R11b repaired the production stepping's transitions, but its repair
upsized eight cells that each drove one long net into a short path, and
those paths lost up to 122 ps of hold. ``ch_ctx[48]`` fell from +0.136 to
+0.014 ns at the fast corner (60 ps of uncertainty) when its port buffer
``input27100`` went from ``sg13g2_buf_1`` to ``sg13g2_buf_2``. Seven of the
eight were channel port buffers, and the eighth was ``rebuffer12795``
(``sg13g2_inv_1`` to ``sg13g2_inv_2``) in front of
``g_chan[1].grid.sram.macro/B_DIN[11]``. The ECO's input held +0.064 ns at
its worst, so a stepping made to raise hold margin should leave no changed
path below that.

1. Fix
======

``eco/production.tcl`` now measures the input's worst hold slack over both
modes at the fast corner and sets a floor 0.08 ns above it. After each
repair round and legalization it times hold at the outputs of every
resized cell, on the signed-off parasitics. A resized cell under the floor
goes back to its master and place, as a far-moved cell already did, and
its net gets a buffer of its own from the split of far loads, halfway to
the load where it has only one. An inverter's net gets a ``sg13g2_buf_1``.
The margin of 0.08 ns covers the ECO timer's view of a changed net, which
keeps the old wire: on R11b it read up to 73 ps more hold on resized
cells than sign-off did (``ch_ctx[48]`` +0.076 against +0.014 ns), because
the reroute removed a 300 um detour. The margin was taken from R11b's
figures and not derived otherwise.

Twenty-nine cells were restored for hold, each with a buffer on its net,
and a repeat round found none left. ``build/eco_work/reports/hold_changed.rpt``
lists the hold slack behind every added and resized cell.

2. Result
=========

The figures below come from the sign-off command's slack, electrical,
frozen, placement and routing checks of the production configuration on
the layout of commit e9bc301 (``make signoff-production-layout``), and
the change report. Its routing check passed (6 of 6), with no router marker.

.. table:: Production ECO, R11b against this run

   ==================================  ==============  ==============  ==============
   Figure                              ECO input       R11b            R16
   ==================================  ==============  ==============  ==============
   hold slack, fast, all endpoints     +0.0642 ns      +0.0139 ns      +0.0643 ns
   hold slack, slow                    +0.260 ns       +0.194 ns       +0.259 ns
   setup slack, slow func              +0.543 ns       +0.563 ns       +0.565 ns
   worst transition (slow)             1.098 ns        0.703 ns        0.703 ns
   cells added                         n/a             199             223
   cells resized                       n/a             94              70
   cells moved, same master            n/a             1               1
   cells touched                       n/a             294 (0.245%)    294 (0.245%)
   cells restored for hold             n/a             0               29
   hold buffers added                  n/a             0               0
   largest move                        n/a             14.88 um        14.88 um
   nets routed again                   n/a             583             583
   ==================================  ==============  ==============  ==============

The worst hold path of the result, ``vec_in[203]`` into
``vec_pipe.north_q[203]``, is one that the ECO did not change. The eight
endpoints that R11b had left under +0.064 ns are given below, with the
same figures in mode ``shift``.

.. table:: Endpoints under +0.064 ns in R11b, hold at the fast corner

   ==============================================  ====================  ==========  ==========  ==========
   Endpoint                                        Start                 ECO input   R11b        R16
   ==============================================  ====================  ==========  ==========  ==========
   ``g_chan[6].chan_in.ctx_q[0]``                  ``ch_ctx[48]``        +0.1364     +0.0139     +0.1511
   ``g_chan[1].grid.sram.macro/B_DIN[11]``         ``grid.entry[1][3]``  +0.1535     +0.0479     +0.1564
   ``g_chan[5].chan_in.edge_prog_q[62]``           ``ch_edge_prog[582]`` +0.1337     +0.0481     +0.1860
   ``g_chan[6].chan_in.edge_pol_q[0]``             ``ch_edge_pol[48]``   +0.1133     +0.0489     +0.1376
   ``g_chan[6].chan_in.edge_valid_q[1]``           ``ch_edge_valid[49]`` +0.1075     +0.0525     +0.1643
   ``g_chan[6].chan_in.edge_pol_q[3]``             ``ch_edge_pol[51]``   +0.1240     +0.0547     +0.1694
   ``g_chan[5].chan_in.edge_meas_q[63]``           ``ch_edge_meas[583]`` +0.1150     +0.0549     +0.1693
   ``g_chan[5].chan_in.edge_prog_q[72]``           ``ch_edge_prog[592]`` +0.1063     +0.0557     +0.1513
   ==============================================  ====================  ==========  ==========  ==========

3. Every changed path
=====================

``make eco-hold-table`` compares the sign-off hold slack of every endpoint
at the fast corner between the ECO's input (``make signoff-eco-input``)
and the result (``make signoff-production-layout``), and writes each
endpoint whose slack moved by more than 1 ps to
``build/production/reports/hold_changes.csv``, with the slack before and
after. It fails when a changed endpoint ends under the input's worst hold
slack. On R11b's layout it failed with 16 rows (the 8 endpoints above in
both modes), and on this run it passed:

.. code-block:: text

   input's worst hold        +0.0642 ns
   result's worst hold       +0.0643 ns  func vec_pipe.north_q[203]$_DFF_PP0_/D
   endpoints changed         25591 (16810 lost slack, tolerance 0.001 ns)
   worst changed endpoint    +0.0696 ns  func g_chan[0].grid.sram.macro/B_BM[15] (before +0.0755)
   hold_compare: PASS, 0 changed endpoints under the input's worst

The worst changed endpoint lost 5.9 ps on a grid byte-mask input that the
ECO's new wires pass. A net that the split of far loads shortened makes
its near loads faster: ``g_chan[3].chan_in.edge_prog_q[80]`` (scan input
from ``g_lane[5].lane.pol_stage1_q``) lost 170 ps, from +0.262 to
+0.091 ns. The restore rule does not see such a case, since the driver
keeps its size, and it stays above the floor by 27 ps.
