.. ===========================================================================
.. r23_lowpower.rst   the 150 MHz grade's low-power revision
.. ===========================================================================

=============================================
R23 The 150 MHz grade's low-power revision
=============================================

The revision must draw at most 115.5 mW on the workload at 6.667 ns
(``power_mw`` of the sign-off command's power check, typical corner),
with every other target of the grade and the base's outline, pins and pin
order. The grade's profile (run R21) put 18.7 mW in seven register groups
that are clocked in every cycle and rarely change.

1. Means
========

The RTL patch (``grade150lp/rtl.patch``, applied to a copy of ``rtl/`` in
``build/grade150lp/rtl``) gives each such register a clock gate
(``ecs_clock_gate``, ``scan_en`` on its test enable) whose enable is the
register's load condition in the released RTL:

.. table:: Gated groups

   ==================================  =====  =====  =====================================================
   Group                               Flops  Gates  Enable
   ==================================  =====  =====  =====================================================
   lane accept counters                1,024  64     clear write, or ``count_en`` and an accepted edge
   lane reject counters                1,024  64     clear write, or ``count_en`` and a rejected edge
   update counters                     256    8      clear write, or ``count_en`` and an update
   drop counters, rise and fall        256    16     clear write, or a drop count from the queue
   channel read data                   256    8      a read of the channel, or a non-zero word held
   grid override values                128    8      a clear or a substitution
   ==================================  =====  =====  =====================================================

Each gate also opens during reset, as the existing gates do. A gate serves
16 or 32 flops. Only the hold multiplexer goes; no register stage enters an
enable, so every register holds the same value in every cycle.

2. Attempts
===========

Both were built with ``make lowpower`` (synthesis to GDS, 3 to 5 minutes)
and judged by the sign-off command's power, slack and electrical checks on
the routed layout (``--only``, own ``--out``, 4.5 minutes).

.. table:: Attempts (sign-off command, typical-corner power; slack over every corner)

   =======  ==============================================  ==========  =========  =========
   Attempt  Change                                          Power       Setup      Hold
   =======  ==============================================  ==========  =========  =========
   grade    released grade (R20, R21)                       130.61 mW   +0.242 ns  +0.088 ns
   1        seven groups gated, and the grid's response     109.94 mW   -0.623 ns  +0.066 ns
            read data gated by a compare with the macro's
            port B output
   2        the same without the response read data gate    109.64 mW   +0.193 ns  +0.086 ns
   =======  ==============================================  ==========  =========  =========

Attempt 1 missed setup on the eight response read data gates only (8 of
40,415 endpoints, 3.4 ns in all): that register loads in every cycle, so
its only exact enable compares the macro's port B output with the
register, and that output arrives 5.46 ns after the macro's clock at the
slow corner (worst: ``g_chan[5].grid.sram.macro/B_DOUT[1]`` to
``g_chan[5].grid.mem_resp_gate.icg/GATE``, -0.697 ns in the flow). An
enable from the port's last access would change what the register holds
after a port write, so the gate was removed (0.78 mW stays).

Attempt 2 met the goal by 5.86 mW with timing met, so the clock tree and
sizing steps of the plan were not needed and were not run; the layout's
tree and settings are the grade's.

3. Power by class and group
===========================

``python3 scripts/power_profile.py`` on the grade's sign-off run and on
attempt 2's run:

.. table:: Power by class, mW

   ======================================================  ======  ===========
   Class                                                   Grade   Attempt 2
   ======================================================  ======  ===========
   Scan flops                                              74.11   57.16
   Clock tree leaf buffers                                 22.08   18.85
   SRAM macros                                             19.17   19.17
   Clock tree trunk, root-delay and bank branch buffers    8.65    7.62
   Logic, repair and port buffers, antenna and fill        5.59    5.44
   Clock gates                                             1.00    1.41
   Sum                                                     130.61  109.64
   ======================================================  ======  ===========

The six gated groups (2,944 flops) fell from 17.92 to 0.92 mW: the accept
counters to 0.72 mW (their gates open in 8.7% of cycles), the reject
counters, drop counters and read data to 0.01 to 0.02 mW each. The leaf
buffers fell by 3.23 mW although there are more of them (3,160 against
2,972): those behind the new gates toggle only when the gates open. The
168 new gates cost 0.41 mW.

4. Sign-off
===========

See run R24 for the whole sign-off of the revision and the release.
