.. ===========================================================================
.. r06_own_checks.rst  the project's own checks and their failures
.. ===========================================================================

==================================
R06 Own checks and their failures
==================================

Each check that the project writes was run on the layout of run R05 and was
seen to fail once on a bad input, which was then removed.

.. table:: Own checks

   ==========================  ===========================  ==============================================
   Check (make target)         Result on R05                Bad input and its failure
   ==========================  ===========================  ==============================================
   scan shift (scan-sim)       24 chains, no mismatch, 3 s  SCD of chain 5's flop 400 tied low: 435 of
                                                            21,173 scan_out bits differ; a chain report
                                                            one flop short: stopped before simulation
   four-state reset (xcheck)   no unknown control output    core_rst_n never asserted: trims unknown in
                                                            reset, while clearing and after
   equivalence (equivalence)   EQUIVALENT, 21 s             one nand2 changed to nor2 in a netlist copy:
                                                            NOT-EQUIVALENT, exit 1
   floorplan and scan          147 passed, 0 missed         grid 3 unrotated, a vec_in pin moved and a
   (check-floorplan)                                        flop in bank 1's halo: 8 misses, exit 1
   router markers and slack    pass                         a route report with 3 DRC markers: exit 1
   (ci-routed)
   model checks (ci-model)     20 passed                    rounding term removed from the trim
                                                            calculation: 3 checks fail
   ==========================  ===========================  ==============================================

Trim and vector-bus latency are measured at the ports by the bench (3 and 2
cycles) and held by goals of the sign-off configuration, so the sign-off
command judges them.
