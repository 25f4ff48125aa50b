.. ===========================================================================
.. r17_handoff_correlation.rst   hand-off views against sign-off timing
.. ===========================================================================

==========================================
R17 Hand-off views against sign-off timing
==========================================

A plain timer reading the hand-off views of release 1.0 (commit 1a7178f)
gave a worst slow setup slack of +0.476 ns on the base, where sign-off
gives +0.543 ns on the same path (``bridge.req_addr[6]`` to
``g_chan[1].regs.bus_rdata[5]``), and +0.505 against +0.563 ns on the
production stepping. The flow's own slow report gave +0.476 ns too.

Both setups were timed in OpenSTA, one corner a session, mode ``func``.
The hand-off setup read the kit's Liberty and the hand-off netlist, SPEF
and SDC. The sign-off setup read the sign-off run's own netlist, its SPEF
of the corner and the constraints that it wrote. It reproduced the sign-off
figures exactly at every corner of both revisions, so the two could be
compared stage by stage.

1. Cause
========

The platform's ``setRC.tcl`` sets the via resistance with
``set_layer_rc -via``, which writes a tenth of the kit's value into the
database, and the flow's extraction took the cut resistance from there.
Sign-off uses the kit's values from the technology LEF.

.. table:: Cut resistance, ohms a cut

   ==========  ==========  ===========
   Cut layer   Database    Kit (LEF)
   ==========  ==========  ===========
   Cont        22.0        22.0
   Via1-Via4   2.0         20.0
   TopVia1     0.4         4.0
   TopVia2     0.22        2.2
   ==========  ==========  ===========

Over the 122,438 nets, the flow's slow SPEF held 5.40 MOhm of resistance
against 22.83 MOhm in sign-off's. With a quarter of the resistance, wire
delays were short, but each driver saw its whole load unshielded, so cell
delays were long. On the path above the two nearly cancel in the data path
and fall differently on the two clock branches:

.. table:: Worst slow setup path of the base, ns

   ============================================  =========  ==========  =========
   Stage                                         Hand-off   Via fix     Sign-off
   ============================================  =========  ==========  =========
   launch clock, cells                           2.3094     2.2679      2.1953
   launch clock, wires                           0.1223     0.2298      0.2050
   launch clock arrival                          2.4548     2.5214      2.4211
   data path, cells                              6.2871     6.2431      6.1933
   data path, wires                              0.0692     0.1543      0.1580
   capture clock arrival (after 7.692)           2.1252     2.2092      2.1548
   clock reconvergence pessimism                 +0.0599    +0.0602     +0.0585
   library setup time                            -0.3401    -0.3401     -0.3400
   slack                                         +0.4761    +0.4524     +0.5428
   ============================================  =========  ==========  =========

Derates (0.95 and 1.05 on cells and nets), the 0.25 ns setup uncertainty,
the libraries and the ``sg13g2_buf_4`` port driver were the same in both.
The second cause is the extraction engines themselves: on the same rules
the flow's capacitance is 2.4% higher in all and 8.3% higher on clock nets
(``clknet_5_1_0_core_clk`` 0.195 against 0.145 pF). Extraction options
moved the top clock nets by 6% at most. This is why the path loses 90 ps
rather than 67 ps once the vias are right.

2. Verdict of the released views
================================

A positive difference in the table below means that the view gives more
slack than sign-off, so it is optimistic.

.. table:: Release 1.0 views against sign-off, worst path, func mode, ns

   ===========  =====  ==========  ==========  ==========  ============  ============  ============
   Corner       Check  Base view   Sign-off    Difference  Production    Sign-off      Difference
   ===========  =====  ==========  ==========  ==========  ============  ============  ============
   slow         setup  +0.476      +0.543      -0.067      +0.505        +0.563        -0.058
   slow         hold   +0.244      +0.280      -0.036      +0.156        +0.194        -0.038
   typical      setup  +2.307      +2.281      +0.026      +2.424        +2.407        +0.017
   typical      hold   +0.139      +0.162      -0.023      +0.103        +0.083        +0.019
   fast         setup  +2.804      +2.786      +0.019      +2.864        +2.846        +0.018
   fast         hold   +0.086      +0.084      +0.002      +0.028        +0.014        +0.014
   ===========  =====  ==========  ==========  ==========  ============  ============  ============

The slow views were pessimistic, but the typical and fast views were
optimistic in setup on both revisions, and the production stepping's in
hold. In mode ``shift`` every corner was optimistic by 7 to 14 ps on the
bridge crossings. Over the 1,000 worst endpoints the views scattered from
-0.21 to +0.15 ns about sign-off.

3. Fix
======

``flow/parasitics.tcl`` now reads the kit's cut resistance from the
technology LEF, sets it for the extraction, and puts the database values
back afterwards, so the repairs' own estimates are unchanged. The SPEFs of
the ECO stage and of the final stage, which are handed off, carry the
kit's resistance. The flow's extraction then sums 22.75 MOhm (90% of the
nets within 1% of sign-off). The capacitance difference stays, so
``flow/handoff.tcl`` raises every clock uncertainty of the hand-off SDC by
a correlation margin of 30 ps, which covers the largest difference left at
the fast corner (26 ps in hold, 28 ps in setup). Both steps stop on a
missing cut layer or a clock without both uncertainties, and each was seen
to stop so.

The fix changes the base layout from the flow's ECO stage on, because that
stage now repairs on the right resistance: on the release 1.0 flow it
added 373 cells in place of 192 and routed 787 nets again in place of 420.
The release 1.0 layouts rebuilt with it gave the figures below, as view
minus sign-off.

.. table:: Views with the fix against sign-off, release 1.0 flow, ns

   ===========  =====  ==============  ============  ==============  ============
   Corner       Check  Base, vias      Base, with    Production,     Production,
                       only            margin        vias only       with margin
   ===========  =====  ==============  ============  ==============  ============
   slow         setup  -0.091          -0.121        -0.078          -0.108
   slow         hold   -0.001          -0.031        +0.010          -0.020
   typical      setup  +0.018          -0.012        +0.009          -0.021
   typical      hold   -0.004          -0.034        +0.007          -0.023
   fast         setup  +0.012          -0.018        +0.007          -0.023
   fast         hold   +0.008          -0.022        +0.005          -0.025
   ===========  =====  ==============  ============  ==============  ============

With the margin every view is pessimistic at its worst path. Per endpoint,
none of the 1,000 worst is optimistic at the fast corner. At the typical
corner a few dozen stay optimistic by up to 13 ps, and at the slow corner
up to 69, by up to 24 ps in setup and 48 ps in hold, the largest on SRAM
byte-mask pins with +0.32 ns of slack. The bridge crossings in mode
``shift`` take no clock uncertainty, so the margin does not reach them, and
they read 3 to 14 ps under sign-off. The Liberty models carry no margin;
their slow arcs moved 0.03 to 0.09 ns towards sign-off. The flow's own
corner reports carry no margin either.

Not run here: the layout, DRC, LVS, power and record checks on the layouts
of this test. The released layouts with the fix are signed off in the
release run.
