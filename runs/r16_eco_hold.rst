.. ===========================================================================
.. r16_eco_hold.rst   production ECO without loss of hold margin
.. ===========================================================================

==============================================
R16 Production ECO without loss of hold margin
==============================================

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
frozen, placement and routing checks of the production configuration
(``make signoff-production-layout``) and the change report. R16a is the
layout of commit e9bc301, on the base of run R12. R16b is the same ECO
script on the base rebuilt with the kit's via resistance in the flow's
extraction (run R17, commit 4aa8aa5), whose ECO input holds +0.0609 ns at
its worst. The routing check passed (6 of 6) on both, with no router
marker, and no pin exceeds 0.8 ns at any corner.

.. table:: Production ECO, R11b against R16a and R16b

   ==================================  ==============  ==============  ==============
   Figure                              R11b            R16a            R16b
   ==================================  ==============  ==============  ==============
   input's worst hold, fast            +0.0642 ns      +0.0642 ns      +0.0609 ns
   hold slack, fast, all endpoints     +0.0139 ns      +0.0643 ns      +0.0613 ns
   hold slack, slow                    +0.194 ns       +0.259 ns       +0.245 ns
   setup slack, slow func              +0.563 ns       +0.565 ns       +0.567 ns
   worst transition (slow)             0.703 ns        0.703 ns        0.667 ns
   cells added                         199             223             241
   cells resized                       94              70              79
   cells moved, same master            1               1               1
   cells touched                       294 (0.245%)    294 (0.245%)    321 (0.267%)
   cells restored for hold             0               29              35
   hold buffers added                  0               0               0
   largest move                        14.88 um        14.88 um        14.88 um
   nets routed again                   583             583             630
   ==================================  ==============  ==============  ==============

The worst hold path of R16a, ``vec_in[203]`` into
``vec_pipe.north_q[203]``, and that of R16b, ``ch_ctx[55]`` into
``g_chan[6].chan_in.ctx_q[7]``, are paths whose slack the ECO moved by
less than 1 ps. The eight endpoints that R11b had left under +0.064 ns are
given below, with the same figures in mode ``shift``. R16b's input is the
rebuilt base, so its own input figure stands beside it.

.. table:: Endpoints under +0.064 ns in R11b, hold at the fast corner

   ==============================================  ==========  ==========  ==========  ==========  ==========
   Endpoint                                        R12 input   R11b        R16a        R16b input  R16b
   ==============================================  ==========  ==========  ==========  ==========  ==========
   ``g_chan[6].chan_in.ctx_q[0]``                  +0.1364     +0.0139     +0.1511     +0.1361     +0.1344
   ``g_chan[1].grid.sram.macro/B_DIN[11]``         +0.1535     +0.0479     +0.1564     +0.1941     +0.2026
   ``g_chan[5].chan_in.edge_prog_q[62]``           +0.1337     +0.0481     +0.1860     +0.1337     +0.1928
   ``g_chan[6].chan_in.edge_pol_q[0]``             +0.1133     +0.0489     +0.1376     +0.1133     +0.1381
   ``g_chan[6].chan_in.edge_valid_q[1]``           +0.1075     +0.0525     +0.1643     +0.1075     +0.1639
   ``g_chan[6].chan_in.edge_pol_q[3]``             +0.1240     +0.0547     +0.1694     +0.1240     +0.1700
   ``g_chan[5].chan_in.edge_meas_q[63]``           +0.1150     +0.0549     +0.1693     +0.1150     +0.1704
   ``g_chan[5].chan_in.edge_prog_q[72]``           +0.1063     +0.0557     +0.1513     +0.1063     +0.1523
   ==============================================  ==========  ==========  ==========  ==========  ==========

3. Every changed path
=====================

``make eco-hold-table`` compares the sign-off hold slack of every endpoint
at the fast corner between the ECO's input (``make signoff-eco-input``)
and the result (``make signoff-production-layout``), and writes each
endpoint whose slack moved by more than 1 ps to
``build/production/reports/hold_changes.csv``, with the slack before and
after. It fails when a changed endpoint ends under the input's worst hold
slack. On R11b's layout it failed with 16 rows (the 8 endpoints above in
both modes). On R16a and R16b it passed. R16b gave:

.. code-block:: text

   input's worst hold        +0.0609 ns
   result's worst hold       +0.0613 ns  func g_chan[6].chan_in.ctx_q[7]$_DFF_PP0_/D
   endpoints changed         19596 (11526 lost slack, tolerance 0.001 ns)
   worst changed endpoint    +0.0719 ns  func g_chan[0].grid.sram.macro/B_BM[15] (before +0.0756)
   hold_compare: PASS, 0 changed endpoints under the input's worst

R16a gave 25,591 changed endpoints, the worst at +0.0696 ns on the same
byte-mask pin. The worst changed endpoint lost 3.7 ps in R16b and 5.9 ps
in R16a, on a grid byte-mask input that the ECO's new wires pass.

A net that the split of far loads shortens makes its near loads faster.
``g_chan[3].chan_in.edge_prog_q[80]`` (scan input from
``g_lane[5].lane.pol_stage1_q``) lost 170 ps in R16a, from +0.262 to
+0.091 ns, and 165 ps in R16b, to +0.090 ns. The largest loss of R16b is
``vec_pipe.south_q[304]``, 204 ps, from +0.606 to +0.403 ns. The restore rule does not see such a case, since the driver
keeps its size, so the comparison above is the check that covers it.

The lowest changed endpoints of R16b and its largest losses, mode
``func``, in ns, from ``hold_changes.csv``:

.. code-block:: text

   endpoint                                      startpoint                           before    after   change
   g_chan[0].grid.sram.macro/B_BM[15]            g_chan[0].grid.entry[0][8]           0.0756   0.0719  -0.0037
   g_chan[0].grid.sram.macro/B_BM[14]            g_chan[0].grid.entry[0][8]           0.0757   0.0721  -0.0037
   vec_pipe.north_q[77]                          vec_in[77]                           0.0757   0.0731  -0.0026
   vec_pipe.north_q[171]                         vec_in[171]                          0.0731   0.0741  +0.0010
   g_chan[6].chan_in.ctx_q[5]                    ch_ctx[53]                           0.0793   0.0830  +0.0037
   g_chan[5].grid.sram.macro/A_ADDR[7]           g_chan[5].chan_in.ctx_q[7]           0.0898   0.0882  -0.0016
   g_chan[3].chan_in.edge_prog_q[80]/SCD         g_chan[3].g_lane[5].lane.pol_stage1_q 0.2554  0.0901  -0.1652
   vec_pipe.south_q[304]                         vec_pipe.north_q[304]                0.6064   0.4026  -0.2038
   g_chan[2].grid.access_addr[1]                 bridge.req_addr[3]                   1.1436   0.9430  -0.2006
   g_chan[1].chan_in.edge_prog_q[97]/SCD         scan_in[5]                           0.5449   0.3748  -0.1701
