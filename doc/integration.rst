.. ===========================================================================
.. integration.rst      integration of hawkweed_ecs into the chip
.. ===========================================================================

==============================
Hawkweed-ECS integration notes
==============================

Hawkweed-ECS is one flat block in IHP SG13G2 with 12 two-port SRAM macros,
clocked at 130 MHz (``core_clk``) and 50 MHz (``fab_clk``). It ships in
two revisions, the base and the production stepping, which is an ECO of
the base's routed database. Figures marked R12 come from the final sign-off
of the base, and figures marked R11 from that of the production stepping.
Both passed.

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
chip's bumps, was 0.44% (5.2 mV) in R12 and 0.43% (5.2 mV) in R11, which
leaves the rest of the budget to the chip's grid.

3. Clocks
=========

Both clocks enter on the west side and are asynchronous to each other. The
insertion delay and skew below were measured on the base layout by the
clock report (``make clock-report``) in mode func, with the rising edge
midway between early and late.

.. table:: Clock insertion delay, base revision (R12 layout)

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

The ECO leaves the clock tree as it is. The production layout's report
differs from the base's by at most 9 ps, in the register skew, as the
table below gives.

.. table:: Clock insertion delay, production revision (R11 layout)

   ===================  =====  ==========  ========  ==========  ========
   Sinks                Pins   Slow mean   Slow      Fast mean   Fast
                                           skew                  skew
   ===================  =====  ==========  ========  ==========  ========
   core_clk registers   19527  2.261 ns    0.225 ns  0.922 ns    0.086 ns
   core_clk grid SRAMs  16     2.240 ns    0.089 ns  0.909 ns    0.039 ns
   core_clk bank SRAMs  8      1.165 ns    0.175 ns  0.483 ns    0.071 ns
   fab_clk registers    76     0.761 ns    0.013 ns  0.327 ns    0.003 ns
   ===================  =====  ==========  ========  ==========  ========

4. Port timing
==============

Input and output delays count from the mean register clock arrival of
their clock. The written constraints name one register clock pin per clock
as the reference. The table below gives each interface's budget and the
worst setup slack at the slow corner in mode func.

.. table:: Port budgets

   =============  =====  ==========  ==========  ==========
   Interface      Clock  External    Base (R12)  Production
                                                 (R11)
   =============  =====  ==========  ==========  ==========
   ``ch_ctx*``    core   3.5 ns in   +2.512 ns   +2.512 ns
   ``ch_edge_*``  core   3.5 ns in   +2.215 ns   +2.249 ns
   ``ch_trim_*``  core   3.8 ns out  +1.408 ns   +1.645 ns
   ``vec_in``     core   3.1 ns in   +2.891 ns   +2.889 ns
   ``vec_out``    core   3.1 ns out  +3.290 ns   +3.291 ns
   ``ahb_*`` in   fab    9.0 ns in   +8.187 ns   +8.189 ns
   ``ahb_*`` out  fab    9.0 ns out  +8.208 ns   +8.208 ns
   =============  =====  ==========  ==========  ==========

The worst setup slack over every mode and corner is +0.543 ns in the base
and +0.563 ns in the production stepping. The worst hold slack is +0.084 ns
in the base at 40 ps of uncertainty and +0.014 ns in the production
stepping at 60 ps, both at the fast corner on channel inputs or the vector
bus. A chip that adds hold margin at the channel ports must account for the
production stepping's thin margin there.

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

   ==========  ===========================  ====================  ======================================
   Revision    Constraints                  Rebuilt by            Sign-off configuration
   ==========  ===========================  ====================  ======================================
   base        ``constraints/``             ``make final``        ``signoff/hawkweed_ecs.toml``
   production  ``eco/`` over the base's     ``make production``   ``signoff/hawkweed_ecs_eco.toml``
   ==========  ===========================  ====================  ======================================

The ECO repaired transitions only, because no hold miss appeared at 60 ps.
It added 199 cells, resized 94 and moved one more, 294 of 119,824 cells
(0.245%), with the largest move 14.88 um, and added no hold buffer. Setup
is met at every corner with the base's uncertainties. The netlist is proven
equivalent to the same RTL, and ports, pins, outline, macros, power grid
and clock tree are unchanged, so the same abstract serves both revisions.
Run R11 gives the details.

8. Hand-off views
=================

``make handoff`` writes the views of each revision to
``build/handoff/base`` and ``build/handoff/production``, with the file
names below.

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
+0.476 ns against +0.543 ns in R12 for the base, and +0.505 ns against
+0.563 ns for the production stepping. The cause of the difference was not
found.

The table below compares arcs of the slow models with the figures that the
sign-off runs imply at the same ports (``make liberty-arcs``). For an input,
the implied setup to the clock port is T - (L + B + slack), with L the mean
register clock arrival and B the budget. For an output, the implied clock
to output is T + L - B - U - slack, with U the setup uncertainty. The models
hold neither the uncertainty nor the port driver, and sign-off adds a 5%
derate, so its figures are 0.15 to 0.55 ns larger.

.. table:: Liberty arcs against sign-off, slow corner

   ======================  ====================  ========  ========  ==========  ==========
   Port                    Arc                   Base      Base      Production  Production
                                                 model     sign-off  model       sign-off
   ======================  ====================  ========  ========  ==========  ==========
   ``ch_ctx[43]``          setup                 -0.881    -0.588    -0.884      -0.593
   ``ch_edge_meas[588]``   setup                 -0.590    -0.291    -0.626      -0.330
   ``vec_in[189]``         setup                 -0.905    -0.567    -0.907      -0.570
   ``ahb_hsize[0]``        setup                 1.475     2.024     1.468       2.020
   ``ch_trim_fall[58]``    clock to output       4.312     4.502     4.100       4.270
   ``vec_out[196]``        clock to output       3.168     3.320     3.170       3.324
   ``ahb_hreadyout``       clock to output       2.807     2.981     2.809       2.982
   ======================  ====================  ========  ========  ==========  ==========

The model figures are in ns at 40 ps transitions and a 10 fF load. The
production figures were read from its layout sign-off run (slack and
electrical), whose timing equals that of the whole run.

9. Known limits
===============

- The bank's 2-bit trim tag misses trim changes by multiples of 4
  (interface section 6.1, run R09).
- Metal fill, the density rules and the kit's extra DRC rules are not run.
- Mutant 7 survives and is undecided by the equivalence checker
  (run R03).
- Channel 7's queues lie partly in the vector-bus corridor, where global
  routing leaves 6 gcell edges over the router's adjusted capacity (run R07).
- The production stepping's hold slack at the fast corner is +0.014 ns on
  ``ch_ctx[48]``.
