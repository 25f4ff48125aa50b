.. ===========================================================================
.. r10_base_signoff.rst   whole sign-off of the rebuilt base layout
.. ===========================================================================

==========================================
R10 Whole sign-off of the rebuilt base
==========================================

The base layout was rebuilt from synthesis to GDS by ``make final`` at commit
6fdf3bc, with the flow's repair stage that also reroutes the nets of resized
cells, and went through a whole run of the sign-off command (6 cores,
about 45 minutes). The build folder started empty. The working tree also
held make includes of the hand-off and ECO targets that had not landed,
which the layout and the sign-off configuration do not read.

.. code-block:: text

   SIGNOFF PASS hawkweed_ecs: 30 passed; not applicable: frozen, rebuilt, levels, faults

1. Figures
==========

The table compares the run with R05. The layout's figures did not move.

.. table:: R05 against R10

   =====================  ==============  ==============
   Figure                 R05             R10
   =====================  ==============  ==============
   setup slack            +0.543 ns       +0.543 ns
   hold slack             +0.084 ns       +0.084 ns
   synthesized cells      96,495          96,495
   die area               5,191,325 um2   5,191,300 um2
   cell area              2.333 mm2       2.333 mm2
   power (workload)       115.5 mW        115.45 mW
   checks passed          29              30
   =====================  ==============  ==============

The extra check is the outline goal on the die area (at most 5,250,000 um2),
which the specification's limits gained after R05.

2. Worst paths
==============

The five worst setup paths at the slow corner in mode ``func`` all run from
the bridge's request address into a channel's register read data:

.. code-block:: text

   setup     0.5428  bridge.req_addr[6]$_DFFE_PP_/Q    g_chan[1].regs.bus_rdata[5]$_DFF_PP0_/D
   setup     0.7849  bridge.req_addr[6]$_DFFE_PP_/Q    g_chan[1].regs.bus_rdata[4]$_DFF_PP0_/D
   setup     0.8199  bridge.req_addr[6]$_DFFE_PP_/Q    g_chan[1].regs.bus_rdata[0]$_DFF_PP0_/D
   setup     0.8313  bridge.req_addr[3]$_DFFE_PP_/Q    g_chan[1].regs.bus_rdata[15]$_DFF_PP0_/D
   setup     0.9009  bridge.req_addr[3]$_DFFE_PP_/Q    g_chan[7].regs.bus_rdata[0]$_DFF_PP0_/D

The five worst hold paths at the fast corner are the same in ``func`` and
``shift``. Four are vector-bus inputs into their north registers, and one is
a grid's write enable into its macro:

.. code-block:: text

   hold      0.0842  vec_in[203]                               vec_pipe.north_q[203]$_DFF_PP0_/D
   hold      0.0848  g_chan[7].grid.access_write$_DFF_PP0_/Q   g_chan[7].grid.sram.macro/B_REN
   hold      0.0853  vec_in[305]                               vec_pipe.north_q[305]$_DFF_PP0_/D
   hold      0.0857  vec_in[319]                               vec_pipe.north_q[319]$_DFF_PP0_/D
   hold      0.0858  vec_in[262]                               vec_pipe.north_q[262]$_DFF_PP0_/D

The worst setup path of each port interface at the slow corner in ``func``
is given below.

.. table:: Worst setup path per interface (R10, slow, func)

   =============  ======  ============================================  =========
   Interface      Budget  Path                                          Slack
   =============  ======  ============================================  =========
   ``ch_ctx``     3.5 ns  ch_ctx[43] to g_chan[5].chan_in.ctx_q[3]      +2.512 ns
   ``ch_edge_*``  3.5 ns  ch_edge_meas[588] to edge_meas_q[68]          +2.215 ns
   ``ch_trim_*``  3.8 ns  g_chan[7].grid.override to ch_trim_fall[58]   +1.408 ns
   ``vec_in``     3.1 ns  vec_in[189] to vec_pipe.north_q[189]          +2.891 ns
   ``vec_out``    3.1 ns  vec_pipe.south_q[196] to vec_out[196]         +3.290 ns
   ``ahb_*`` in   9.0 ns  ahb_hsize[0] to bridge.addr_hold[5]           +8.187 ns
   ``ahb_*`` out  9.0 ns  bridge.fab_resp_error to ahb_hreadyout        +8.209 ns
   =============  ======  ============================================  =========

3. Not done
===========

- The bank clock arrivals against the register mean were not extracted
  from this run.
- The run was not made from a clean checkout by ``make signoff`` and was
  not recorded with ``--record``, so ``signoff.csv`` still holds R05's
  figures, which lie within the recording tolerance of these.
- The project's own checks (scan shift, four-state reset, floorplan,
  router markers and slack, equivalence) were not run on this build.

