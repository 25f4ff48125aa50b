.. ===========================================================================
.. r12_base_final_signoff.rst   clean-checkout sign-off of the base revision
.. ===========================================================================

=============================================
R12 Final sign-off of the base revision
=============================================

A clean checkout of commit a85608f, with an empty build folder, ran
``make signoff-base SIGNOFF_FLAGS="--record -j 6"``. Make rebuilt the base
from synthesis to GDS, and the sign-off command's whole run and the
project's own checks followed. The sign-off run took 30 minutes.

.. code-block:: text

   SIGNOFF PASS hawkweed_ecs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   xcheck: PASS
   scan-sim: PASS (2 s)
   check_floorplan: 147 passed, 0 missed
   check_flow: PASS

The equivalence proof of the routed netlist against the RTL passed in
17 s.

The record item is not applicable because ``--record`` wrote the run's 17
figures to ``runs/signoff.csv`` rather than comparing them. The outline goal
(die area at most 5,250,000 um2) is among the goals that passed. The routed
layout of this run is the start database of the production stepping's ECO
(run R11), and its picture is ``layout.png`` in this folder.

1. Figures
==========

The table compares the run with R05, the first whole pass, and with R10.
The layout is the same as R10's, and no figure moved by more than the last
digit.

.. table:: R05, R10 and R12

   =====================  ==============  ==============  ==============
   Figure                 R05             R10             R12
   =====================  ==============  ==============  ==============
   setup slack            +0.543 ns       +0.543 ns       +0.543 ns
   hold slack             +0.084 ns       +0.084 ns       +0.084 ns
   synthesized cells      96,495          96,495          96,495
   die area               5,191,325 um2   5,191,300 um2   5,191,325 um2
   cell area              2.333 mm2       2.333 mm2       2.333 mm2
   utilization (routed)   66.8%           66.8%           66.75%
   power (workload)       115.5 mW        115.45 mW       115.45 mW
   static IR drop         0.44%           0.44%           0.44% (5.2 mV)
   clock skew             n/a             0.215 ns        0.215 ns
   checks passed          29              30              29, record written
   =====================  ==============  ==============  ==============

2. The flow's ECO stage
=======================

The flow's repair stage on the routed database compares each cell's master
as well as its place, and destroys and reroutes the wires of every net on a
cell that was added, removed, resized or moved. On this base it reported:

.. code-block:: text

   cells added                   192
   cells removed                   0
   cells resized                  31
   cells moved                     0
   nets routed again             420
   antenna violations              0
   drc markers                     0

The router's markers stayed at zero, and sign-off's routing (6 of 6), drc
(3 of 3) and lvs (11 of 11) items passed.

3. Worst paths
==============

The five worst setup paths at the slow corner in ``func`` run from the
bridge's request address into a channel's register read data:

.. code-block:: text

   setup      0.5428  bridge.req_addr[6]$_DFFE_PP_/Q     g_chan[1].regs.bus_rdata[5]$_DFF_PP0_/D
   setup      0.7849  bridge.req_addr[6]$_DFFE_PP_/Q     g_chan[1].regs.bus_rdata[4]$_DFF_PP0_/D
   setup      0.8199  bridge.req_addr[6]$_DFFE_PP_/Q     g_chan[1].regs.bus_rdata[0]$_DFF_PP0_/D
   setup      0.8313  bridge.req_addr[3]$_DFFE_PP_/Q     g_chan[1].regs.bus_rdata[15]$_DFF_PP0_/D
   setup      0.9009  bridge.req_addr[3]$_DFFE_PP_/Q     g_chan[7].regs.bus_rdata[0]$_DFF_PP0_/D

The five worst hold paths at the fast corner are the same in ``func`` and
``shift``:

.. code-block:: text

   hold       0.0842  vec_in[203]                               vec_pipe.north_q[203]$_DFF_PP0_/D
   hold       0.0848  g_chan[7].grid.access_write$_DFF_PP0_/Q   g_chan[7].grid.sram.macro/B_REN
   hold       0.0853  vec_in[305]                               vec_pipe.north_q[305]$_DFF_PP0_/D
   hold       0.0857  vec_in[319]                               vec_pipe.north_q[319]$_DFF_PP0_/D
   hold       0.0858  vec_in[262]                               vec_pipe.north_q[262]$_DFF_PP0_/D

The worst setup path of each port interface at the slow corner in ``func``
is given below.

.. table:: Worst setup path per interface (R12, slow, func)

   =============  ======  ============================================  =========
   Interface      Budget  Path                                          Slack
   =============  ======  ============================================  =========
   ``ch_ctx``     3.5 ns  ch_ctx[43] to g_chan[5].chan_in.ctx_q[3]      +2.512 ns
   ``ch_edge_*``  3.5 ns  ch_edge_meas[588] to edge_meas_q[68]          +2.215 ns
   ``ch_trim_*``  3.8 ns  g_chan[7].grid.override to ch_trim_fall[58]   +1.408 ns
   ``vec_in``     3.1 ns  vec_in[189] to vec_pipe.north_q[189]          +2.891 ns
   ``vec_out``    3.1 ns  vec_pipe.south_q[196] to vec_out[196]         +3.290 ns
   ``ahb_*`` in   9.0 ns  ahb_hsize[0] to bridge.addr_hold[5]           +8.187 ns
   ``ahb_*`` out  9.0 ns  bridge.fab_resp_error to ahb_hreadyout        +8.208 ns
   =============  ======  ============================================  =========

The path lines come from ``scripts/signoff_paths.py`` on the run's timing
tables.

4. Bank clock arrivals
======================

The sign-off run's timing tables give the clock arrival of every register
but none of a macro. The register mean from the sign-off tables is 2.268 ns
at the slow corner and 0.985 ns at the fast corner. The bank macros'
arrivals below come from the project's clock report (``make
clock-report-base``) on the same layout, whose register mean is 2.260 ns
(slow) and 0.921 ns (fast).

.. table:: Bank clock arrivals against the register mean (R12 layout)

   ====================  ========  ========  ==========  ==========
   Bank macro            Slow      Ahead     Fast        Ahead
   ====================  ========  ========  ==========  ==========
   ``g_bank[0]``         1.177 ns  1.083 ns  0.486 ns    0.436 ns
   ``g_bank[1]``         1.239 ns  1.021 ns  0.514 ns    0.408 ns
   ``g_bank[2]``         1.179 ns  1.082 ns  0.489 ns    0.432 ns
   ``g_bank[3]``         1.065 ns  1.195 ns  0.443 ns    0.479 ns
   ====================  ========  ========  ==========  ==========

5. Not checked
==============

- Metal fill, the density rules and the kit's extra DRC rules were not run
  (``extra_rules = false``).
- The sign-off command reports no macro clock arrival, so the bank arrivals
  are the project's own figures.
