.. ===========================================================================
.. r21_grade_power_profile.rst   the 150 MHz grade's power by class and group
.. ===========================================================================

=========================================================
R21 The 150 MHz grade's power by class and register group
=========================================================

The grade draws 130.61 mW on the workload at 6.667 ns, where the base
draws 115.47 mW at 7.692 ns. Its low-power revision has to reach
115.5 mW with the same period, limits, outline and pins, so it needs a cut
of 15.1 mW. This run record sums the grade's own sign-off power report and
decides where the cut comes from.

1. Source
=========

``scripts/power_profile.py`` read the grade's last whole sign-off run in
the build folder (``build/signoff/hawkweed_ecs_150``, SIGNOFF PASS, layout
of release 1.2). A run of the power check alone on the grade rebuilt at
commit 5d03736 (``--only power,slack``, 4.5 minutes) wrote a byte-identical
instance table. The script takes each instance's total power from
``power/instances.tsv``, each pin's activity from ``activity/activity.tcl``
(the workload's activity that the power check used), and the clock nets
from ``layout/final.v``; it fails if the classes do not add up to the run's
figure within 1%. Command::

    python3 scripts/power_profile.py build/signoff/hawkweed_ecs_150 --groups 400

The run's figures: ``power_mw`` 130.61, ``clock_power_mw`` 31.73,
``sequential_power_mw`` 74.11, ``combinational_power_mw`` 5.59,
``macro_power_mw`` 19.17.

2. By class
===========

.. table:: Power by class, typical corner, 150 MHz

   ======================================================  =======  ========
   Class                                                   Cells    mW
   ======================================================  =======  ========
   Scan flops (``sg13g2_sdfrbp_1``)                        19,603   74.11
   Clock tree leaf buffers (``clkbuf_leaf*``)              2,972    22.08
   SRAM macros                                             12       19.17
   Clock tree trunk, root-delay and bank branch buffers    649      8.65
   Logic, repair and port buffers, antenna and fill cells  243,385  5.59
   Clock gates (``sg13g2_slgcp_1``)                        393      1.00
   Sum                                                     267,014  130.61
   ======================================================  =======  ========

The eight grid macros draw 2.26 mW each (port A reads every cycle) and the
four bank macros 0.27 mW each. In the base at 7.692 ns the macros draw
16.86 mW, so their power follows the clock (16.86 x 7.692 / 6.667 =
19.45 mW): the cut cannot come from a lower macro share, and the
revision may not change the macros or when they are read.

3. By register group
====================

A register group is a register's name with its indexes taken out. The
columns give the group's flops, power, power per flop, clock-pin and output
transitions per cycle (two edges a cycle count as one), and the leaf
buffers that drive only that group's clock pins with their power.

.. table:: Groups clocked in every cycle whose outputs change in under 2% of cycles, the largest (R21)

   =====================================  =====  =====  =======  ======  ======  ======  =======
   Group                                  Flops  mW     uW/flop  Clock   Output  Leaves  Leaf mW
   =====================================  =====  =====  =======  ======  ======  ======  =======
   ``g_chan[*].regs.reject_count``        1,024  6.60   6.45     1.000   0.0000  56      0.74
   ``g_chan[*].regs.accept_count``        1,024  5.80   5.66     1.000   0.0106  63      0.89
   ``g_chan[*].ctx_delay.ctx_line_q``     640    3.96   6.19     1.000   0.0034  17      0.22
   ``g_chan[*].ctx_delay.rise_line_q``    640    3.66   5.72     1.000   0.0115  31      0.41
   ``g_chan[*].ctx_delay.fall_line_q``    640    3.47   5.42     1.000   0.0096  15      0.19
   ``g_chan[*].grid.entry``               432    2.89   6.68     1.000   0.0193  23      0.30
   ``g_chan[*].regs.bus_rdata``           256    1.65   6.45     1.000   0.0002  2       0.03
   ``g_chan[*].regs.updates``             256    1.55   6.05     1.000   0.0022  3       0.04
   ``g_chan[*].regs.drop_fall``           128    0.83   6.46     1.000   0.0000  0       0.00
   ``g_chan[*].regs.drop_rise``           128    0.82   6.44     1.000   0.0000  0       0.00
   ``g_bank[*].bank.b3_read_data``        128    0.80   6.23     1.000   0.0153  4       0.05
   ``g_chan[*].ctx_delay.ctx_align_q``    128    0.79   6.20     1.000   0.0034  0       0.00
   ``g_chan[*].grid.mem_resp_rdata``      128    0.78   6.08     1.000   0.0001  1       0.01
   ``g_chan[*].grid.override_value``      128    0.67   5.27     1.000   0.0038  0       0.00
   =====================================  =====  =====  =======  ======  ======  ======  =======

All such groups together: 7,120 flops, 42.59 mW, with 223 leaf buffers of
their own (2.99 mW). A flop clocked in every cycle costs 5.3 to 7.4 uW
whatever its data does; one behind a gate that opens in 0.1 to 2% of
cycles costs 0.10 to 0.55 uW (the offset registers, 832 flops, 0.10 uW;
the queue slots, 0.13 to 0.55 uW). The existing 393 gates cost 2.5 uW
each.

4. What it decides
==================

The six groups of the plan (reject counters, channel read data, drop,
update counters, response read data and override values) are 2,048 flops
and 12.9 mW here. The profile adds the lane accept counters: 1,024 flops,
5.80 mW, whose outputs move in 1.1% of cycles, because the workload's
edges fall in a counting window of 1,251 of its 14,649 core cycles. The
same gate serves them: they count only on a clear or an accepted edge.
The seven groups are 3,072 flops and 18.7 mW, with 125 leaf buffers of
their own (1.71 mW). Gated, at about 0.3 uW a flop, and with 176 new gates
at 2.5 uW, they should save 17 to 19 mW against the 15.1 mW needed.

Left for later, if the first layout misses: the context delay lines
(1,920 flops, 11.1 mW), which shift every cycle and whose load condition
is every cycle, so a gate would need their contents compared, and the
grid's write buffer entries (2.89 mW). The clock tree's leaf and trunk
buffers (30.7 mW) come next.
