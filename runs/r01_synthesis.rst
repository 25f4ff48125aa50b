.. ===========================================================================
.. r01_synthesis.rst  first synthesis at full size
.. ===========================================================================

==================================
R01 First synthesis at full size
==================================

The first synthesis of the complete RTL at LANES = 8 (commit ec8dc78, slow
corner Liberty, technology LEF for wire estimates, registers kept) decided
the sizing parameter.

.. table:: Synthesis figures

   ================================  ============
   Figure                            Value
   ================================  ============
   cells, macros included            96,507
   flip-flops                        19,603
   clock gates                       393
   standard-cell area                1.698 mm2
   macro area                        1.063 mm2
   ================================  ============

The count lies within 2% of the planned 95,000 cells, so LANES stays 8. The
merge queues take the most area (0.484 mm2), then the channel registers
(0.315 mm2) and the lanes (0.215 mm2). Synthesis' own timing estimate
reported -1.84 ns on the trim calculation's first stage, which placement and
repair later closed (R02). The 19,603 flip-flops fit 23 chains of at most
1,000 on ``core_clk`` and one on ``fab_clk``.
