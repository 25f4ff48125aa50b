.. ===========================================================================
.. r02_first_placement.rst  first placement with scan
.. ===========================================================================

==============================
R02 First placement with scan
==============================

The first full run to placement (commit ec8dc78) placed the netlist of R01
on a core of 2,984.6 x 1,493.1 um, sized so that the synthesized cells and
the macros fill 62%. Scan flip-flops were swapped in after the floorplan and
24 chains were stitched by location after global placement.

.. table:: Placement figures, slow corner, ideal clocks

   ===============================  ===================
   Figure                           Value
   ===============================  ===================
   worst setup slack                +0.176 ns
   total negative slack             0
   worst hold slack                 -0.405 ns
   cells after repair               109,960
   utilization (plan's definition)  73.3%
   gcell edges over capacity        7
   scan chains                      23 x 849, 1 x 76
   ===============================  ===================

The scan swap adds about 20 um2 to each of 19,603 flip-flops, so placement
started near 68% and ended at 73% after repair, above the plan's starting
62%. The utilization is therefore counted on the netlist that is placed,
after the scan swap, and the core is resized for the next run. The worst
hold paths end on the banks' ``B_DIN`` pins, which needs hold repair with a
margin after the clock tree. The north half of each pair column could not
hold its pair's queues and bank logic, and channel 5's queues were placed
about 1,000 um from bank 2.

The worst logic paths at placement were the 16-bit drop counters (+0.18 ns),
the trim calculation's first stage (+0.6 ns) and the queue heads into the
bank's B1 address (+0.8 ns). The bank read from the macro into its B2
register had +0.19 ns with ideal clocks, before the planned early clock of
the bank macros.
