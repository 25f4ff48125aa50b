.. ===========================================================================
.. r11_production_eco.rst   production stepping ECO of the base layout
.. ===========================================================================

=======================================
R11 Production stepping ECO
=======================================

The production stepping raises hold uncertainty to 60 ps and lowers the
maximum transition to 0.8 ns. The ECO (``make production``) works on a copy
of the routed base database of run R12 and its extracted parasitics, with
the constraints of ``eco/``. It takes under a minute to the routed
database, and the final stage, timing and GDS follow.

1. Work list
============

The sign-off command's slack and electrical checks on the ECO's input (the
base layout under the production configuration) gave the work list:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 67 pins over; worst scan_enable_3_4_buffer/A 1.098 ns (at most 0.8), scan_enable_3_3_buffer/A 1.094 ns (at most 0.8)
   fail slew/func/typ_1p20V_25C: 2 pins over; worst scan_enable_3_4_buffer/A 0.945 ns (at most 0.8), scan_enable_3_3_buffer/A 0.9405 ns (at most 0.8)
   fail slew/func/fast_1p32V_m40C: 2 pins over; worst scan_enable_3_4_buffer/A 0.8146 ns (at most 0.8), scan_enable_3_3_buffer/A 0.8106 ns (at most 0.8)
   PASS  slack        36 of 36 items passed

No hold miss appears at 60 ps: the worst hold slack is +0.064 ns at the
fast corner (``vec_in[203]`` into ``vec_pipe.north_q[203]``) and +0.260 ns
at the slow corner. The ECO therefore repairs transitions alone and adds no
hold buffer. The slow pins are the scan enable tree, whose long branches
run up to 2.8 mm from the west edge, and long nets of small drivers in the
channels (``_102290_/Y``, ``rebuffer9910/Y``, several ``input*`` port
buffers).

2. Repair
=========

The base flow keeps the scan enable tree from timing repair, and both
modes hold ``scan_en`` by case analysis, so the flow's timer gives the tree
no slew. The ECO frees the tree's 2,859 buffers and lifts the case analysis
for the last round of each repair. Cells that keep their master and place
are locked during legalization. Three rules came out of the runs below:

- A resized cell that legalization moves more than five rows' height
  (18.9 um) goes back to its master and place. Five port buffers and one
  scan enable buffer in full stretches of rows were restored so.
- The repair then leaves the restored cell's net alone. Where the cell
  drove a load over the 0.64 ns target with the signed-off parasitics, the
  farther half of its loads gets a buffer of its own
  (``scan_enable_3_0_buffer``, 4 of 8 loads).
- A hold delay cell that the slew repair swapped for a buffer gets its
  delay cell back, with a buffer beside it for its loads (17 cells).

3. Runs
=======

The first run (R11a, commit 7eba5ba) had the first two rules. A layout sign-off
of an earlier version showed 8 pins of ``scan_enable_3_0`` still over
(0.8947 ns at ``scan_enable_2_10_buffer/A``), because the restored driver's
net was no longer repaired, which led to the second rule. The first run
then passed the whole sign-off from a clean checkout
(``SIGNOFF PASS hawkweed_ecs_eco: 30 passed``), but its fast-corner hold
slack had fallen from +0.064 to +0.005 ns. The worst path,
``ch_edge_pol[61]`` into ``g_chan[7].chan_in.edge_pol_q[5]``, had held
+0.167 ns before the ECO, and the repair had swapped its delay cell
``input28011`` (``sg13g2_dlygate4sd2_1``) for ``sg13g2_buf_2``. It had done
the same to 16 more delay cells. The third rule restores them, and the
second run (R11b, commit de773c9) is the production revision.

.. table:: ECO input and the two runs (sign-off command's figures)

   ==============================  ==============  ==============  ==============
   Figure                          ECO input       R11a            R11b
   ==============================  ==============  ==============  ==============
   pins over 0.8 ns (slow)         67              0               0
   worst transition (slow)         1.098 ns        0.703 ns        0.703 ns
   setup slack, slow func          +0.543 ns       +0.563 ns       +0.563 ns
   setup slack, shift              +4.109 ns       +4.258 ns       +4.258 ns
   hold slack, fast                +0.064 ns       +0.005 ns       +0.014 ns
   hold slack, slow                +0.260 ns       +0.188 ns       +0.194 ns
   cells added                     n/a             181             199
   cells resized                   n/a             112             94
   cells moved, same master        n/a             1               1
   cells touched                   n/a             294 (0.245%)    294 (0.245%)
   hold buffers added              n/a             0               0
   largest move                    n/a             14.88 um        14.88 um
   nets routed again               n/a             584             583
   router markers                  n/a             0               0
   ==============================  ==============  ==============  ==============

Hold slack is taken with 60 ps of uncertainty and setup with the base's
setup uncertainties. Touched cells are counted by ``eco/eco_report.py``
over the base's 119,824 instances without fill, tap and decap cells; it
counts a cell that was resized and moved once. Hold buffers of the base
take 16,711 um2, 0.716% of its standard-cell area, and the ECO adds none.
The largest move is ``_083495_``, resized from ``sg13g2_nand2_1`` to
``sg13g2_nand2_2`` and moved 14.88 um along its row. The sign-off
command's frozen check counts 44 moved cells in R11b, because it counts
the resized cells that moved as moved too, and 694 nets with changed wires;
it keeps ports, pins, pin order, outline, clock tree and logic unchanged
with no exception.

4. Worst paths of R11b
=======================

The five worst hold paths at the fast corner, the same in ``func`` and
``shift``, are channel inputs and a grid write:

.. code-block:: text

   hold       0.0139  ch_ctx[48]                                   g_chan[6].chan_in.ctx_q[0]$_DFF_PP0_/D
   hold       0.0479  g_chan[1].grid.entry[1][3]$_DFF_PP0_/Q       g_chan[1].grid.sram.macro/B_DIN[11]
   hold       0.0481  ch_edge_prog[582]                            g_chan[5].chan_in.edge_prog_q[62]$_DFF_PP0_/D
   hold       0.0489  ch_edge_pol[48]                              g_chan[6].chan_in.edge_pol_q[0]$_DFF_PP0_/D
   hold       0.0525  ch_edge_valid[49]                            g_chan[6].chan_in.edge_valid_q[1]$_DFF_PP0_/D

The first held +0.136 ns before the ECO. Its port buffer ``input27100``
drove a long net and was resized from ``sg13g2_buf_1`` to
``sg13g2_buf_2``, which removed the slow edge and with it 122 ps of hold
margin. The path still meets hold at 60 ps, so it was left as it is.

The five worst setup paths at the slow corner are those of the base, from
the bridge's request address into a channel's register read data, at
+0.563 to +0.901 ns. The worst path of each port interface is given below.

.. table:: Worst setup path per interface (R11b, slow, func)

   =============  ======  ============================================  =========
   Interface      Budget  Path                                          Slack
   =============  ======  ============================================  =========
   ``ch_ctx``     3.5 ns  ch_ctx[43] to g_chan[5].chan_in.ctx_q[3]      +2.512 ns
   ``ch_edge_*``  3.5 ns  ch_edge_meas[588] to edge_meas_q[68]          +2.249 ns
   ``ch_trim_*``  3.8 ns  g_chan[7].grid.override to ch_trim_fall[58]   +1.645 ns
   ``vec_in``     3.1 ns  vec_in[189] to vec_pipe.north_q[189]          +2.889 ns
   ``vec_out``    3.1 ns  vec_pipe.south_q[196] to vec_out[196]         +3.291 ns
   ``ahb_*`` in   9.0 ns  ahb_hsize[0] to bridge.addr_hold[5]           +8.189 ns
   ``ahb_*`` out  9.0 ns  bridge.fab_resp_error to ahb_hreadyout        +8.208 ns
   =============  ======  ============================================  =========

5. Sign-off of R11b
====================

A clean checkout of commit de773c9, with an empty build folder, ran
``make signoff-eco SIGNOFF_FLAGS="--record -j 8"``. Make rebuilt the base
and the ECO, and the whole sign-off run (31 minutes) and the project's own
checks on the production layout and netlist followed:

.. code-block:: text

   eco_report: PASS
   SIGNOFF PASS hawkweed_ecs_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   scan-sim: PASS (2 s)
   check_floorplan: 147 passed, 0 missed
   check_flow: PASS

The equivalence proof of the production netlist against the RTL passed in
16 s.

Its timing figures and paths equal those of the layout run above. Power on
the workload is 115.45 mW, static IR drop 0.43% (5.2 mV), clock skew
0.204 ns and routed utilization 66.79%. The four-state reset check runs on
the RTL, which both revisions share, and passed in run R12.

6. Not checked
==============

- The ECO's own timing reads the changed nets with the router's estimates;
  the sign-off command's extraction binds, and no second ECO round on
  extracted parasitics was run.
- Metal fill, the density rules and the kit's extra DRC rules were not run.
