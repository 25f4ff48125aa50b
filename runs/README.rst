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

   ====  ====================  ===========  =========  =========  ==============  ==================  ==========
   Run   Stage reached         Setup WNS    TNS        Hold WNS   GR overflow     DRC                 Cell area
   ====  ====================  ===========  =========  =========  ==============  ==================  ==========
   R01   synthesis             -1.84 ns     -121.7 ns  n/a        n/a             n/a                 1.698 mm2
   R02   placement             +0.176 ns    0          -0.405 ns  7 edges         n/a                 2.201 mm2
   R04   GDS, whole sign-off   +0.684 ns    0          +0.040 ns  0               0 router, 204 deck  2.312 mm2
   R05   GDS, whole sign-off   +0.543 ns    0          +0.084 ns  0               0 router, 0 deck    2.333 mm2
   R10   GDS, whole sign-off   +0.543 ns    0          +0.084 ns  0               0 router, 0 deck    2.333 mm2
   ====  ====================  ===========  =========  =========  ==============  ==================  ==========

R07 and R09 are studies and have no row. R01's slack is synthesis' own estimate with wire-load values and no
placement. R02 has ideal clocks. R04, R05 and R10 are the sign-off command's
figures on the extracted layout. Global-route overflow counts gcell edges
over the real track capacity, and R04 and R05 exceeded only the adjusted
capacity that the router is given, with free tracks left.

The layout picture in this folder (``layout.png``) is the routed design of
R05. ``signoff.csv`` holds the figures of the last recorded sign-off run.
