.. ===========================================================================
.. README.rst         table of runs of hawkweed_ecs
.. ===========================================================================

=====================
Hawkweed-ECS runs
=====================

Each run that decided something has a record in this folder. The table
gives the stage each reached and its main figures. Slack is at the slow
corner for setup and at the fast corner for hold, from the flow's own
reports unless the record names the sign-off command. Area is the placed
standard-cell area without macros (1.063 mm2).

.. table:: Runs

   ====  =====================  ===========  =========  =========  ==============  ==================  ==========
   Run   Stage reached          Setup WNS    TNS        Hold WNS   GR overflow     DRC                 Cell area
   ====  =====================  ===========  =========  =========  ==============  ==================  ==========
   R01   synthesis              -1.84 ns     -121.7 ns  n/a        n/a             n/a                 1.698 mm2
   R02   placement              +0.176 ns    0          -0.405 ns  7 edges         n/a                 2.201 mm2
   R04   GDS, whole sign-off    +0.684 ns    0          +0.040 ns  0               0 router, 204 deck  2.312 mm2
   R05   GDS, whole sign-off    +0.543 ns    0          +0.084 ns  0               0 router, 0 deck    2.333 mm2
   R10   GDS, whole sign-off    +0.543 ns    0          +0.084 ns  0               0 router, 0 deck    2.333 mm2
   R12   GDS, whole sign-off    +0.543 ns    0          +0.084 ns  0               0 router, 0 deck    2.333 mm2
   R11a  ECO, whole sign-off    +0.563 ns    0          +0.005 ns  18 edges        0 router, 0 deck    2.334 mm2
   R11b  ECO, whole sign-off    +0.563 ns    0          +0.014 ns  18 edges        0 router, 0 deck    2.334 mm2
   R13   base, release          +0.543 ns    0          +0.084 ns  0               0 router, 0 deck    2.333 mm2
   R13   ECO, release           +0.563 ns    0          +0.014 ns  18 edges        0 router, 0 deck    2.334 mm2
   R14   grade profile          -0.482 ns    -1.546 ns  +0.064 ns  n/a             n/a                 2.333 mm2
   R15   grade, whole sign-off  +0.206 ns    0          +0.076 ns  0               0 router, 0 deck    2.358 mm2
   R16a  ECO, layout checks     +0.565 ns    0          +0.064 ns  n/a             0 router            2.335 mm2
   R16b  ECO, layout checks     +0.567 ns    0          +0.061 ns  n/a             0 router            2.336 mm2
   R18   base, release          +0.547 ns    0          +0.081 ns  0               0 router, 0 deck    2.334 mm2
   R18   ECO, release           +0.567 ns    0          +0.061 ns  n/a             0 router, 0 deck    2.336 mm2
   R18   grade, release         +0.206 ns    0          +0.076 ns  0               0 router, 0 deck    2.358 mm2
   R19   grade, whole sign-off  +0.242 ns    0          +0.088 ns  0               0 router, 0 deck    2.346 mm2
   R20   base, release          +0.547 ns    0          +0.081 ns  0               0 router, 0 deck    2.334 mm2
   R20   ECO, release           +0.567 ns    0          +0.061 ns  n/a             0 router, 0 deck    2.336 mm2
   R20   grade, release         +0.242 ns    0          +0.088 ns  0               0 router, 0 deck    2.346 mm2
   R22   ECO, full DRC deck     n/a          n/a        n/a        n/a             0 deck, 862 rules   2.336 mm2
   R23a  low-power, layout      -0.623 ns    -3.405 ns  +0.066 ns  n/a             0 router            2.308 mm2
   R23b  low-power, layout      +0.193 ns    0          +0.086 ns  n/a             0 router            2.308 mm2
   R23   low-power, whole       +0.193 ns    0          +0.086 ns  0               0 router, 0 deck    2.308 mm2
         sign-off
   R24   base, release          +0.547 ns    0          +0.081 ns  0               0 router, 0 deck    2.334 mm2
   R24   ECO, release           +0.567 ns    0          +0.061 ns  n/a             0 router, 0 deck    2.336 mm2
   R24   grade, release         +0.242 ns    0          +0.088 ns  0               0 router, 0 deck    2.346 mm2
   R24   low-power, release     +0.193 ns    0          +0.086 ns  0               0 router, 0 deck    2.308 mm2
   R25   low-power, full DRC    n/a          n/a        n/a        n/a             0 deck, 862 rules   2.308 mm2
         deck
   R27   base, whole sign-off   +0.547 ns    0          +0.081 ns  0               0 router, 0 deck    2.334 mm2
   R27   ECO, whole sign-off    +0.567 ns    0          +0.061 ns  n/a             0 router, 0 deck    2.336 mm2
   R27   grade, whole sign-off  +0.242 ns    0          +0.088 ns  0               0 router, 0 deck    2.346 mm2
   R29   base, whole sign-off   +0.547 ns    0          +0.081 ns  0               0 router, 0 deck    2.334 mm2
   R29   ECO, whole sign-off    +0.567 ns    0          +0.061 ns  n/a             0 router, 0 deck    2.336 mm2
   R29   grade, whole sign-off  +0.242 ns    0          +0.088 ns  0               0 router, 0 deck    2.346 mm2
   R29   low-power, whole       +0.193 ns    0          +0.086 ns  0               0 router, 0 deck    2.308 mm2
         sign-off
   R30   base, layout           +0.170 ns    0          +0.071 ns  4 edges         0 router            2.320 mm2
   R30   ECO, layout            +0.321 ns    0          +0.051 ns  n/a             0 router            2.321 mm2
   R30   grade, layout          +0.282 ns    0          +0.077 ns  27 edges        0 router            2.345 mm2
   R30   low-power, layout      +0.108 ns    0          +0.081 ns  22 edges        0 router            2.305 mm2
   R31   base, release          +0.302 ns    0          +0.075 ns  4 edges         0 router, 0 deck    2.320 mm2
   R31   ECO, release           +0.351 ns    0          +0.055 ns  n/a             0 router, 0 deck    2.321 mm2
   R31   grade, release         +0.348 ns    0          +0.075 ns  27 edges        0 router, 0 deck    2.345 mm2
   R31   low-power, release     +0.067 ns    0          +0.072 ns  22 edges        0 router, 0 deck    2.305 mm2
   R33   base, full DRC deck    n/a          n/a        n/a        n/a             0 deck, 862 rules   2.320 mm2
   R33   ECO, full DRC deck     n/a          n/a        n/a        n/a             0 deck, 862 rules   2.321 mm2
   R33   grade, full DRC deck   n/a          n/a        n/a        n/a             0 deck, 862 rules   2.345 mm2
   R33   low-power, full DRC    n/a          n/a        n/a        n/a             0 deck, 862 rules   2.305 mm2
   ====  =====================  ===========  =========  =========  ==============  ==================  ==========

R07, R09, R17 and R21 are studies and have no row (R21 is the grade's
power by class and register group). R22 is the kit's full DRC deck on the
production stepping alone. R23a and R23b are the two attempts of the
grade's low-power revision, judged by the sign-off command's power, slack
and electrical checks (109.94 and 109.64 mW against the goal of 115.5),
and R23 is its whole sign-off at commit aecb7c8, which failed only the
record check until a ``--record`` run wrote its row. R24 is the release
run of all four at commit 91ec330 (release 1.3). R25 is the kit's full
DRC deck on the low-power revision alone, on release 1.3's layout. R26 is
CI's test command timed from a clean checkout (no row), R28 the same
with the machine to itself (no row), and R27 one
``make signoff`` of main at commit 407044b, whose runs the Liberty arc
check read, and R29 one ``make signoff`` of main at commit 733a87b, whose
four runs the Liberty arc check read. R30 is release 1.4's three RTL
faults with their tests and the four layouts rebuilt from the mended RTL
(flow figures, cell area from the sign-off command), and R31 the release
run of all four at commit 801ffa7 (release 1.4). R32 is CI's test command
timed again from a clean checkout (no row). R33 is release 1.4's layouts
rebuilt to the same DEFs at commit 774628b, their hand-off views with
parasitics equal to sign-off's against the sign-off runs of R31, the
UPDATES unit test, the ECO hold comparison and the kit's full DRC deck on
all four, and R34 CI's test command from a clean checkout of commit
a2cd569 with the unit test step (no row). R35 is the write buffer order
case, its runs on the RTL and on a fault of the write buffer that it shows
at the ports, and CI's test command with the step that runs them (no
row). R14 is the base layout
timed by sign-off at the grade's 6.667 ns. R15 is the grade at 6.667 ns
with 60 ps of hold uncertainty. R16a and R16b are the production ECO
without loss of hold margin, on the base of R12 and on the base rebuilt
with the kit's via resistance (R17). R18 is the release run of all three
at commit 80d87be (releases 1.1 and 1.2). R19 is the grade with the bus
corridor held to 30% density while the cells are placed, signed off with
``--record`` at commit 27c4775. R20 is the release run of all three at
commit a3d171a (release 1.2). R01's slack is synthesis' own estimate with wire-load values and no
placement. R02 has ideal clocks. R04, R05, R10, R11 and R12 are the sign-off
command's figures on the extracted layout. R12 is the clean-checkout base,
the start of the ECO. R11a and R11b are the two runs of the production
stepping's ECO on it (record R11), with hold at 60 ps of uncertainty; their
overflow is that of the ECO's incremental global route against the
adjusted capacity. R13 is the release run of both revisions at commit
1a7178f (release 1.0), one row each. Global-route overflow counts gcell edges
over the real track capacity, and R04 and R05 exceeded only the adjusted
capacity that the router is given, with free tracks left.

The layout picture in this folder (``layout.png``) is the routed base of
release 1.4 (R30, the layout that R31 signs off), scaled down, and
``r23_lowpower.png`` is the routed low-power grade of release 1.3.
``signoff.csv`` holds the recorded figures of each configuration. The
``--record`` runs of R30 wrote the slack and power figures of all four
and the size, placement and routing figures of the base and the
production stepping; the rest stand from R12 (base), R11b (production),
R19 (grade) and R23 (low-power). The release run R31 passed the record
check against them, and R24, R20, R18 and R13 against the records of
their time.
