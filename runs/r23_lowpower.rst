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
slow corner (the flow's own timer: worst -0.697 ns, from
``g_chan[5].grid.sram.macro/B_DOUT[1]`` to
``g_chan[5].grid.mem_resp_gate.icg/GATE``; the sign-off command: worst
-0.623 ns, the table's figure, also on these gates). An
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

.. figure:: r23_lowpower.png
   :width: 100%

   The routed low-power revision (attempt 2), written by
   ``flow/layout_image.tcl`` from its final DEF and scaled to 900 pixels:
   the grade's floorplan, with the grid macros along the south edge and the
   bank macros along the north.

4. Sign-off
===========

``make signoff-lowpower`` in the working folder (commit aecb7c8, the
layout of attempt 2) passed every check of the sign-off command but
``record``, which wants a row in ``runs/signoff.csv``. A clean checkout
of commit cdcbb47 then rebuilt the revision (its DEF byte for byte the
working folder's) and ran the whole sign-off with ``--record`` (34
minutes), which wrote the row:

::

    PASS  bench        16 of 16 items passed       PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed         PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed         PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed       PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed       PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed         PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed       PASS  goals        7 of 7 items passed
    figures: power_mw=109.64 period_ns=6.667 setup_slack_ns=0.19277 hold_slack_ns=0.086099
    SIGNOFF PASS hawkweed_ecs_150lp: 29 passed; not applicable: lock, rebuilt, levels, faults, record

(two columns of the run's check lines; the lock is not applicable where no
lock lies beside the checkout, and ``signoff run --only lock`` passes on
all four configurations in the project's folder). The ``rtl`` check left
75 of 62,171 compare points to 20,000 random cycles, as in the base. The
project's own checks on the working folder's layout:

.. table:: Own checks of the low-power revision

   ==============================================  ==========================================================
   Check                                           Result
   ==============================================  ==========================================================
   four-state reset check on the patched RTL       XCHECK PASS
   scan shift through all 24 chains                PASS (4 s)
   floorplan and scan check                        148 passed, 0 missed
   routed netlist against the patched RTL          equivalence checker: equivalent, certificate accepted (19 s)
   router markers, antennas and slack              PASS
   released RTL against the routed netlist         undecided: no relation between the registers without a
                                                   reset (204 s); with both resets held 4 ticks, wall
                                                   budget used up (1,792 s); with clock gates taken as
                                                   enables and both resets for 1 tick, budget used up
                                                   (1,800 s); exit 2 every time
   patched units against the released ones         ``ecs_chan_regs`` and ``ecs_grid``: equivalent from
                                                   reset, certificates accepted (about 1 s each); a copy
                                                   with a wrong update counter enable: not equivalent
   hand-off views against sign-off                 PASS: every worst view slack below sign-off's
   Liberty arcs against sign-off                   2,747 ports compared, none timed in one only
   ==============================================  ==========================================================

The released RTL against the patched RTL is therefore proven unit by unit
(the patch touches only ``ecs_chan_regs`` and ``ecs_grid``, and the unit
target checks that every other file is the released one), not in one
proof of the top; the locked testbench on the patched RTL (``bench``) and
on the routed netlist (``gatesim``) passes as well. The release run of all
four is run R24.
