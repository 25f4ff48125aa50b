.. ===========================================================================
.. r15_grade_closure.rst   closure of the 150 MHz speed grade
.. ===========================================================================

======================================
R15 Closure of the 150 MHz speed grade
======================================

The grade re-implements the frozen RTL at 6.667 ns in the base layout's
die and core (``make grade``, folder ``grade150/``), following the plan of
run R14. The RTL is unchanged. Two attempts were run, and the second
closed at the flow's placement and global route and then at sign-off.

1. Netlist and floorplan
========================

Synthesis at 6.667 ns gave 96,971 cells (2.763 mm2) against the base's
96,507 (2.761 mm2). Its own estimate missed the period by 0.02 ns on the
bank read, whose early clock it does not see. The floorplan took the die
(3,208.8 x 1,617.8 um) and core (3,188.64 x 1,595.16 um) from the base's
final DEF, so macros and pins came out where the base has them. The
starting utilization in that core, counted as the floorplan counts it
(scan flops, cells and macros over the core), is 62.03%, against 61.98% for
the base. The placed layout reached 65.91% and the routed one 67.21%.

The floorplan check holds the grade to the base's outline
(``--outline-def``) in place of the planned 62%. With the outline of a die
0.48 um narrower it failed:

.. code-block:: text

   MISS  die 3208.800 x 1617.840 um, earlier layout's 3208.320 x 1617.840 um
   check_floorplan: 147 passed, 1 missed

2. Attempts
===========

The table below gives the flow's own worst slack at each stage (slow
corner setup, fast corner hold with 60 ps of uncertainty).

.. table:: Flow slack of the two attempts

   ===============================  ==============  ==============
   Stage                            Attempt 1       Attempt 2
   ===============================  ==============  ==============
   placement, ideal clocks          -0.835 ns       -0.835 ns
   clock tree, setup                -0.377 ns       -0.045 ns
   global route, setup              -0.363 ns       +0.185 ns
   global route, hold               +0.079 ns       +0.095 ns
   routed and repaired, setup       not run         +0.224 ns
   routed and repaired, hold        not run         +0.076 ns
   same, kit's via resistance       not run         +0.257 / +0.075 ns
   ===============================  ==============  ==============

Attempt 1 set the bank clocks 1.25 ns ahead of the register mean and
repaired the scan enable tree with the case analysis lifted. The placed
worst paths were all bank reads into ``b3_read_data`` (-0.835 ns with
ideal clocks, 6.914 ns of read delay). After the tree, bank 3's read still
failed by 0.36 ns: the grade's tree clocked the registers at a mean of
1.95 ns at the slow corner, 0.3 ns earlier than the base's, and the
branches of ``sg13g2_buf_8`` every 300 um reached banks 0 and 3 only
0.94 and 0.67 ns ahead of it.

.. code-block:: text

   register clock mean 1.952 ns at the slow corner, aim 0.702 ns at the banks
   g_bank\[0\].bank.sram.macro       1.047 ns,  0.943 ns ahead of the register mean
   g_bank\[3\].bank.sram.macro       1.316 ns,  0.674 ns ahead of the register mean

Attempt 2 put two clock buffers in front of the load of the tree's root
net, at the load's place, so that the registers are clocked about 0.2 ns
later while a bank branch can still tap the root net, and built the
branches of ``sg13g2_buf_16`` every 700 um, as the trunk is built. All
four banks then came 1.34 to 1.40 ns ahead of the register mean on the
extracted layout, and the register read, bank loop and grid reads closed
without a further change. The figures below are those of the layout
rebuilt with the kit's via resistance in the flow's extraction (run R17),
which is the signed-off one; the flow's table above is from before it.

.. table:: Bank clocks of attempt 2, extracted layout, mode func

   ========  ==========  ==========  ==========  ========  ========================
   Bank      Slow (ns)   Ahead       Fast (ns)   Buffers   Tapped net
   ========  ==========  ==========  ==========  ========  ========================
   0         0.792       1.360       0.369       2         root delay net
   1         0.755       1.398       0.350       2         root delay net
   2         0.784       1.368       0.370       3         root delay net
   3         0.817       1.335       0.388       4         ``clknet_0_core_clk``
   ========  ==========  ==========  ==========  ========  ========================

The register tree's mean arrival is 2.152 ns at the slow corner with
0.244 ns of skew, and 0.977 ns at the fast corner with 0.111 ns
(``make clock-report-grade150``).

The scan enable tree was repaired with the case analysis lifted at
placement, after the clock tree, at global route and in the routed ECO
stage. Each stage's report (``reports/scan_enable_slew.rpt``) listed no
pin over the limit after its repair, and sign-off found none either.

3. Sign-off
===========

The whole sign-off of the grade's configuration on the routed layout of
commit 4aa8aa5, with ``--record``, passed:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 400 s
   PASS  slack        36 of 36 items passed, 282 s
   PASS  electrical   19 of 19 items passed, 272 s
   PASS  clocks       16 of 16 items passed, 1684 s
   PASS  drc          3 of 3 items passed, 1691 s
   PASS  mutants      2 of 2 items passed, 1806 s
   SIGNOFF PASS hawkweed_ecs_150: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check keeps ports, pins, pin order and outline of the base's
final DEF with no change. The gate-level runs of the locked testbench
passed on the synthesized and the routed netlist from three random starts
and from all ones, so the trim lookup keeps its 3 cycles and the vector
bus its 2. The project's own checks on this layout (four-state reset,
scan shift, floorplan with the outline rule, router markers and slack,
equivalence) ran in the release run, R18. All passed but one target of
the floorplan check: channel 7's fall queue is centred at (3040, 1211) um,
inside the vector-bus corridor, where the check allows pair 3's queues up
to x = 2,999 um. The first routed run of attempt 2 had the same miss,
which was not read until the release run.

The classes of run R14 ended as the table below gives.

.. table:: Worst setup slack by class, slow corner, mode func

   ======================================  ==============  ==============
   Class                                   Base at 6.667   Grade
   ======================================  ==============  ==============
   register read (``regs.bus_rdata``)      -0.482 ns       +0.936 ns
   bank loop (``trim_calc.s0_sum``)        -0.099 ns       +0.345 ns
   grid read (``mem_resp_rdata``)          -0.069 ns       +0.358 ns
   grid read (``read_register``)           -0.054 ns       +0.306 ns
   bank read (``b3_read_data``)            +0.009 ns       +0.206 ns
   ======================================  ==============  ==============

The worst setup path is bank 3's read, +0.206 ns. The worst hold path is
``vec_in[317]`` into ``vec_pipe.north_q[317]``, +0.076 ns at the fast
corner with 60 ps of uncertainty. No slew exceeds 0.8 ns at any corner.

.. table:: Grade figures of the sign-off run

   ==============================  ======================================
   Figure                          Value
   ==============================  ======================================
   setup slack, slow               +0.206 ns
   hold slack, fast (60 ps)        +0.076 ns
   register clock skew             0.268 ns (sign-off's clock check)
   power, workload, typical        131.9 mW (base 115.5 mW at 130 MHz)
   static IR drop                  0.31% (3.69 mV)
   synthesized cells               96,959
   placed cells                    122,897
   standard-cell area              2.358 mm2
   wire length                     8.20 m
   ==============================  ======================================

.. table:: Worst setup path per interface, slow corner, mode func

   =============  ======  ============================================  =========
   Interface      Budget  Path                                          Slack
   =============  ======  ============================================  =========
   ``ch_ctx``     3.5 ns  ch_ctx[42] to g_chan[5].chan_in.ctx_q[2]      +1.506 ns
   ``ch_edge_*``  3.5 ns  ch_edge_pol[49] to edge_pol_q[1]              +1.325 ns
   ``ch_trim_*``  3.8 ns  g_chan[7].grid.override to ch_trim_fall[58]   +0.592 ns
   ``vec_in``     3.1 ns  vec_in[118] to vec_pipe.north_q[118]          +1.892 ns
   ``vec_out``    3.1 ns  vec_pipe.south_q[146] to vec_out[146]         +2.222 ns
   ``ahb_*`` in   9.0 ns  ahb_haddr[0] to bridge.addr_hold[5]           +7.730 ns
   ``ahb_*`` out  9.0 ns  bridge.fab_resp_error to ahb_hreadyout        +8.202 ns
   =============  ======  ============================================  =========

The sign-off command's rtl check proved 62,099 of 62,171 compare points;
72 (``s1_dividend``, ``s1_negative`` and ``part_sum_q`` bits) rest on its
64 random runs of 20,000 cycles. The equivalence checker's result on the
routed netlist is given in run R18.
