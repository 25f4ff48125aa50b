.. ===========================================================================
.. r14_grade_profile.rst   base layout timed at the 150 MHz grade's period
.. ===========================================================================

=========================================
R14 Profile of the base layout at 150 MHz
=========================================

The released base layout (commit 1a7178f, final DEF unchanged since) was
timed with the speed grade's constraints (``grade150/``: ``core_clk`` at
6.667 ns, 60 ps of hold uncertainty, 0.8 ns maximum transition) before any
change, by the sign-off command (``--only slack,electrical,clocks`` of the
grade's configuration) and by the flow's timer (``make grade-profile``,
one corner a session). The profile decides the plan of the grade.

1. Sign-off
===========

Eleven of 40,239 endpoints miss setup at the slow corner, by 1.546 ns in
all. Hold passes at every corner, and the typical and fast corners and
mode ``shift`` keep over 1.2 ns of setup slack.

.. table:: Worst slack by mode and corner, sign-off, base layout at 6.667 ns

   ======  ======  ===========  ==========  ==================
   Mode    Corner  Setup (ns)   Hold (ns)   Setup misses
   ======  ======  ===========  ==========  ==================
   func    slow    -0.482       +0.260      11
   func    typ     +1.256       +0.142      0
   func    fast    +1.761       +0.064      0
   shift   slow    +4.109       +0.260      0
   shift   typ     +5.633       +0.142      0
   shift   fast    +6.442       +0.064      0
   ======  ======  ===========  ==========  ==================

Every failing endpoint falls in one of three classes, given in the table
below by unit and cause. No port budget fails: the worst port path is
``ch_trim_fall[58]`` at +0.383 ns, and scan ports keep +0.588 ns.

.. table:: Failing endpoints at the slow corner, by unit and cause

   ====================  ===================================  ========  ==============  ===========================
   Unit                  Endpoints                            Count     Worst (ns)      Cause
   ====================  ===================================  ========  ==============  ===========================
   register read         ``g_chan[1]`` and ``g_chan[7]``      6         -0.482          logic depth on weak
   (AHB)                 ``regs.bus_rdata`` from                                        cells and wire across the
                         ``bridge.req_addr``                                            die, never repaired at
                                                                                        7.692 ns
   bank, B3 loop         ``g_bank[0].bank.trim_calc.s0_sum``  1         -0.099          logic depth of the compare,
                         from ``b3_select``                                             forward and add loop
   grid read             ``mem_resp_rdata`` and               4         -0.069          the macros' clock arrival:
                         ``read_register`` of channels 1,                               grids sit on the balanced
                         3, 5 and 7 from ``B_DOUT`` and                                 tree, read access 6 ns
                         ``A_DOUT``
   ====================  ===================================  ========  ==============  ===========================

The worst path, ``bridge.req_addr[6]`` to ``g_chan[1].regs.bus_rdata[5]``,
runs 17 stages from the bridge at the west edge to channel 1, through
``sg13g2_inv_1``, ``sg13g2_nand2_1`` and ``sg13g2_buf_2`` cells that drive
up to 142 fF with 0.42 to 0.50 ns transitions. At 7.692 ns it had 0.543 ns
to spare, so the flow never sized it. The bank's reads into
``b3_read_data`` pass with 9 ps on the early branches of the base (1.02 to
1.20 ns ahead of the register mean), and are the next class to fail.

Sixty-seven pins of the scan enable tree are over 0.8 ns at the slow
corner, and two at the typical and fast corners:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 67 pins over; worst scan_enable_3_4_buffer/A 1.098 ns (at most 0.8)
   fail slew/func/typ_1p20V_25C: 2 pins over; worst scan_enable_3_4_buffer/A 0.945 ns (at most 0.8)
   fail slew/func/fast_1p32V_m40C: 2 pins over; worst scan_enable_3_4_buffer/A 0.8146 ns (at most 0.8)

The clock check passed: the register tree's mean arrival is 2.268 ns at
the slow corner with 0.215 ns of skew.

2. Flow timer
=============

The flow's timer, on the flow's own extraction, gives -0.549 ns and
-1.896 ns of total negative slack at the slow corner, and +0.066 ns of hold
at the fast corner. Its five worst paths are the same register read
(-0.549, -0.262, -0.255 and -0.117 ns) and the bank's ``b3_select`` into
``s0_sum`` (-0.237 ns). It reads the grid paths as passing and the bank
loop 0.14 ns worse than sign-off. Both constraints hold ``scan_en`` by case
analysis, so its slew report does not show the scan enable tree.

3. Plan
=======

The profile shows no path that a physical change cannot close, so the
grade is the frozen RTL re-implemented at 6.667 ns:

- synthesis at the new period, which sizes the register read and the
  bank loop against it;
- the banks clocked further ahead of the registers (1.25 ns in place of
  1.0 ns), since their reads come next;
- the scan enable tree repaired for slew with the case analysis lifted, at
  placement, after the tree, at global route and in the routed ECO stage;
- the die, core, macros and pins of the base layout, read from its DEF.

The grid reads were left to the repair first, with an early grid branch as
the next step if they stayed negative. Run R15 shows the result.
