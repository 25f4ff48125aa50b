.. ===========================================================================
.. r04_first_signoff.rst  first whole sign-off run on a routed layout
.. ===========================================================================

=====================================
R04 First whole sign-off on a layout
=====================================

The first routed layout (the flow as it stood before its clock tree and
routing stages were committed, RTL of commit 4159658) went through a whole run of the sign-off
command in 35 minutes. It gave SIGNOFF FAIL with 25 checks passed and 5
failed: structure, crossings, drc, electrical and record.

.. table:: Main figures of the run

   ======================  ==================
   Figure                  Value
   ======================  ==================
   setup slack             +0.684 ns
   hold slack              +0.040 ns
   synthesized cells       96,495
   placed cell area        2.312 mm2
   core area               5.086 mm2
   die area                5.191 mm2
   wire length             7.88 m
   power (workload)        116.1 mW
   ======================  ==================

Slack, clocks, corners, parasitics, routing, antenna, grid, ir, power, lvs,
equiv, rtl, gatesim, bench, coverage and mutants passed. The failures and
their causes:

- structure: 24 AHB inputs are unread (``ahb_hburst``, ``ahb_hprot``,
  ``ahb_htrans[0]``, ``ahb_hwdata[31:16]``), as the specification intends.
  They are now listed with their reasons, and the check passes.
- crossings: the bridge had no ``[[crossing]]`` entries. The toggles are
  now listed as three-stage synchronizers, the reset levels as two-stage
  ones and the held request and answer as qualified data. The check passes
  on the same layout.
- drc: 204 markers of NW.b1 (PWell between n-wells of different nets under
  1.8 um) along the three lines where two grid macros abut (x = 732, 1,454
  and 2,176 um). The macros' n-wells face each other with no gap, so the
  grids of a pair must be placed apart.
- electrical: 11 pins over the 1.2 ns slew limit at the slow corner, on the
  tie net that holds the ``RESET_B`` pins of flops without reset in the
  bridge, and ``core_rst_n`` reaches logic without a port buffer (the
  reset synchronizer's scan bypass).
- record: ``runs/signoff.csv`` had no row yet.
