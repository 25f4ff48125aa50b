.. ===========================================================================
.. integration.rst      integration of hawkweed_ecs into the chip
.. ===========================================================================

==============================
Hawkweed-ECS integration notes
==============================

Hawkweed-ECS is one flat block in IHP SG13G2 with 12 two-port SRAM macros,
clocked at 130 MHz (``core_clk``) and 50 MHz (``fab_clk``). Figures marked
R10 come from the final sign-off of the base revision, which passed.

1. Outline and pins
===================

The die is 3,208.8 x 1,617.8 um (5.19 mm2) with a core of 3,188.6 x
1,595.2 um. Pins lie on three sides, as the table below gives.

.. table:: Pin sides

   ======  ==================================================  ===========
   Side    Ports                                               Layers
   ======  ==================================================  ===========
   south   channel ports of slots 0 to 7, ``vec_out``          Metal2
   north   ``vec_in``                                          Metal2
   west    AHB port, clocks, resets, scan                      Metal3
   east    none
   ======  ==================================================  ===========

Signals route on Metal2 to TopMetal1. TopMetal2 is left to the chip.

2. Supply
=========

The block's supply pins are its TopMetal2 horizontal straps (4.0 um wide,
75.6 um pitch). The chip's grid must connect every strap from above or at
the strap ends. The static drop limit is 3% of the supply per rail. The
block's own drop, fed over its 21 TopMetal2 pin shapes rather than the
chip's bumps, was 0.44% (5.2 mV) in R10, which leaves the rest of the budget
to the chip's grid.

3. Clocks
=========

Both clocks enter on the west side and are asynchronous to each other. The
insertion delay and skew below were measured on the base layout by the
clock report (``make clock-report``) in mode func, with the rising edge
midway between early and late.

.. table:: Clock insertion delay, base revision (R10 layout)

   ===================  =====  ==========  ========  ==========  ========
   Sinks                Pins   Slow mean   Slow      Fast mean   Fast
                                           skew                  skew
   ===================  =====  ==========  ========  ==========  ========
   core_clk registers   19527  2.260 ns    0.218 ns  0.921 ns    0.086 ns
   core_clk grid SRAMs  16     2.240 ns    0.092 ns  0.909 ns    0.040 ns
   core_clk bank SRAMs  8      1.165 ns    0.173 ns  0.483 ns    0.071 ns
   fab_clk registers    76     0.760 ns    0.013 ns  0.326 ns    0.003 ns
   ===================  =====  ==========  ========  ==========  ========

The four bank macros are clocked on early branches that tap the tree 1.02
to 1.20 ns ahead of the register mean at the slow corner (0.41 to 0.48 ns
at fast), because the bank read does not close on a balanced tree. The
chip's tree must treat ``core_clk`` as one sink with the insertion delay
above and must not balance into the block.

FIGURE PENDING: insertion delay and skew of the production revision (R11)

4. Port timing
==============

Input and output delays count from the mean register clock arrival of
their clock. The written constraints name one register clock pin per clock
as the reference. The table below gives each interface's budget and the
setup slack of R10.

.. table:: Port budgets

   ==========================  =======  ============  =======================
   Interface                   Clock    External      Setup slack (R10)
   ==========================  =======  ============  =======================
   ``ch_ctx*``, ``ch_edge_*``  core     3.5 ns in     FIGURE PENDING
   ``ch_trim_*``               core     3.8 ns out    FIGURE PENDING
   ``vec_in``, ``vec_out``     core     3.1 ns        FIGURE PENDING
   ``ahb_*``                   fab      9.0 ns        FIGURE PENDING
   ==========================  =======  ============  =======================

FIGURE PENDING: port slack per interface from the R10 timing reports

The worst setup slack of R10 over every mode and corner is +0.543 ns and
the worst hold slack +0.084 ns (fast corner).

5. Resets
=========

``core_rst_n`` and ``fab_rst_n`` are asserted asynchronously and released
through two-stage synchronizers, which ``scan_mode`` bypasses. Either order
of release is allowed. After a core reset the block clears its memories for
512 cycles, and AHB transfers receive ERROR for up to about 200 ns after
the core reset is released.

6. Scan
=======

The block has 24 scan chains, listed below. ``scan_en`` and ``scan_mode``
are 0 in operation and 1 during shift, at 25 MHz on both clocks.

.. table:: Scan chains

   ===========  ======  ============  ==========
   Chains       Length  Clock         Ports
   ===========  ======  ============  ==========
   0 to 22      849     ``core_clk``  scan_in/out[0:22]
   23           76      ``fab_clk``   scan_in/out[23]
   ===========  ======  ============  ==========

7. Revisions
============

The production stepping is an ECO of the base's routed database with a hold
uncertainty of 60 ps and a maximum transition of 0.8 ns. Pins and outline
are the same. The table below gives how each is rebuilt.

.. table:: Revisions

   ==========  ===========================  ==================
   Revision    Constraints                  Rebuilt by
   ==========  ===========================  ==================
   base        ``constraints/``             ``make final``
   production  ``eco/`` over the base's     ``make production``
   ==========  ===========================  ==================

FIGURE PENDING: cells changed by the ECO and sign-off of the production revision (R11)

8. Hand-off views
=================

``make handoff`` writes the views of each revision to ``build/handoff``.

.. table:: Views

   ==========================  ===================================================
   View                        Contents
   ==========================  ===================================================
   ``.gds``, ``.def``, ``.v``  layout and netlist of the final stage
   ``.lef``                    abstract with the occupied layers bloated
   ``_slow/_typ/_fast.lib``    timing model of each corner
   ``_slow/_typ/_fast.spef``   parasitics; the typical file is the nominal extraction
   ``_func/_shift.sdc``        mode constraints with resolved reference pins
   ==========================  ===================================================

Each timing model is written in its own session from constraints without
port driving cells. It holds port arcs and checks but leaves out exceptions
with ``-through`` or ``-to``, so it may be too tight. The SRAMs are timed
with the kit's Liberty views at each corner (fast at -55 C). The views are
read back by a plain timer, which gave a worst slow setup slack of
+0.476 ns against +0.543 ns in R10.

9. Known limits
===============

- The bank's 2-bit trim tag misses trim changes by multiples of 4
  (interface section 6.1, run R09).
- Metal fill, the density rules and the kit's extra DRC rules are not run.
- Two mutants survive that change nothing at the ports (run R03).
- The ECO stage finds the nets to reroute by pin names and places.
- Channel 7's queues lie partly in the vector-bus corridor.
