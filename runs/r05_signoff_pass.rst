.. ===========================================================================
.. r05_signoff_pass.rst  whole sign-off run that passed
.. ===========================================================================

=============================
R05 Whole sign-off: PASS
=============================

The layout of commit 3727acf (RTL of commit 4159658, sign-off configuration
of commit be53b89) was rebuilt from synthesis to GDS in 9 minutes and went
through a whole run of the sign-off command in 40 minutes. It gave
``SIGNOFF PASS hawkweed_ecs: 29 passed``, with frozen, rebuilt, levels and
faults not applicable and record written to ``runs/signoff.csv``.

Three changes since R04 cleared its failures. Neighbouring grids stand 10 um
apart, which removed all 204 NW.b1 markers. The tie net of the bridge's
flip-flops without reset and the port buffer on ``core_rst_n`` were mended
in the flow, which cleared electrical. The crossing and unread-input entries
of the configuration cleared crossings and structure.

.. table:: Figures before and after

   ===========================  ===================  ===================
   Figure                       R04                  R05
   ===========================  ===================  ===================
   setup slack (all corners)    +0.684 ns            +0.543 ns
   hold slack (all corners)     +0.040 ns            +0.084 ns
   slew over 1.2 ns             11 pins              0
   deck DRC markers             204 (NW.b1)          0
   cell area                    2.312 mm2            2.333 mm2
   utilization                  66.3%                66.8%
   power (workload)             116.1 mW             115.5 mW
   static IR drop               not reached          0.44% (5.2 mV)
   clock skew                   not reached          0.215 ns
   checks failed                5                    0
   ===========================  ===================  ===================

Lines of the run:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS hawkweed_ecs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks passed on the same layout: the scan shift
simulation through all 24 chains (23 x 849 and 1 x 76 flip-flops), the
four-state reset check, the floorplan check (147 checks, starting
utilization 61.98%), the router-marker and slack check, and the equivalence
proof of the routed netlist against the RTL (21 s).

Not run or not judged: the kit's extra DRC rules (``extra_rules = false``,
as at a release of over 10,000 cells) and density, because no metal fill was
inserted. The SRAMs are the kit's black boxes in DRC and LVS. IR drop is fed
over the block's 21 TopMetal2 pin shapes, not over the chip's bumps. The
``rtl`` check proved 62,096 of 62,171 compare points and rests on 20,000
random cycles for 75 bits of the trim calculation's divider.

For the production stepping, the flow's own reports of this layout give no
end under zero hold slack at a 60 ps hold uncertainty at the fast corner
(the least slack lies between 0.05 and 0.1 ns, on 464 ends), and list 52
pins over a 0.8 ns transition at the slow corner, which the ECO must repair.
