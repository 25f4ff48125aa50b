.. ===========================================================================
.. plan.rst           implementation plan of hawkweed_ecs
.. ===========================================================================

================================
Hawkweed-ECS implementation plan
================================

Hawkweed-ECS closes the edge calibration loop of the tester timing ASIC. It
looks up rise and fall trims for 8 pin channels every ``core_clk`` cycle,
measures the edges that the channels' time-to-digital converters return,
accumulates their residuals per context in four accumulator banks and writes
corrected trims back into eight correction grids while the pins keep reading
them. It is one flat level, ``hawkweed_ecs``, in IHP SG13G2 at 130 MHz with
12 two-port SRAM macros. The behaviour at the ports and registers is given
in the interface specification. This plan gives the structure, the clocking,
the floorplan and the budgets behind it.

1. Clocks, resets and modes
===========================

The block has two functional clocks and two sign-off modes.

.. table:: Clocks and modes

   ==========  ===========  ===========  ====================  ===========
   Name        Functional   Scan shift   Setup uncertainty     Hold
   ==========  ===========  ===========  ====================  ===========
   core_clk    7.692 ns     40 ns        0.25 ns               0.04 ns
   fab_clk     20 ns        40 ns        0.6 ns                0.04 ns
   ==========  ===========  ===========  ====================  ===========

``fab_clk`` is asynchronous to ``core_clk``. In mode ``func`` ``scan_en`` and
``scan_mode`` are 0, and in mode ``shift`` both are 1. Both resets are
asserted asynchronously and released through a two-stage reset synchronizer
of their own domain, which ``scan_mode`` bypasses.

Each domain takes the other's reset only as a synchronized level and uses it
as a synchronous clear of its own half of the bridge. The request and
acknowledge toggles pass three-stage synchronizers, one stage more than the
reset levels, so that a toggle which a reset clears is never seen before
that reset. The address, data and direction registers of a transfer have no
reset, so a reset of one domain cannot corrupt an access that the other
domain is performing.

The core's level is held low for 24 core cycles after its reset is released,
so the fabric clock always samples it. The core half must not accept a
request before the fabric half has cleared its request toggle and the
cleared value has passed the core's toggle synchronizer. After a core reset
asserts, this takes at most two crossing delays D, four fabric periods and
four core periods. The constraints' ``set_max_delay`` between the clocks
bounds D at one core period, which gives 2D + 4Tf + 4Tc = 6Tc + 4Tf. The
core half accepts again 25 core periods after the assertion at the
earliest. The table below gives both for the base at 130 MHz and the speed
grade at 150 MHz, with Tf = 20 ns.

.. table:: Core half of the bridge after a core reset

   ===========================================  ==========  ==========
   Event after the assertion                    130 MHz     150 MHz
   ===========================================  ==========  ==========
   stale toggle cleared at the core, at most    126.2 ns    120.0 ns
   core half accepts again, at the earliest     192.3 ns    166.7 ns
   margin                                       +66.1 ns    +46.7 ns
   ===========================================  ==========  ==========

AHB transfers get ERROR after a core reset is released for at most the
window given in interface section 9.3.

2. Units and data flow
======================

Every unit is built at full size. Module names start with ``ecs_`` and each
module has its own file.

.. table:: Units

   ================  =======  ==================================================
   Unit              Count    Function
   ================  =======  ==================================================
   ecs_chan_in       8        input registers for context and edge bundle
   ecs_lane          64       residual, saturation, outlier rejection, counters
   ecs_reduce        8        count and residual sum per polarity, two stages
   ecs_ctx_delay     8        context, valid bit and applied trims, 8 cycles
   ecs_merge_queue   16       merge to context's youngest at equal trim, or add
   ecs_bank          4        round-robin pop, read-modify-write with forwarding
   ecs_trim_calc     4        gain, rounded division and saturation, pipelined
   ecs_grid          8        pin lookup, write buffer, collision rule
   ecs_init          1        clears banks and grids in 512 cycles
   ecs_vec_pipe      1        two register stages of the vector bus
   ecs_ahb_slave     1        AHB-Lite slave on fab_clk
   ecs_bridge        1        request and acknowledge toggles between domains
   ecs_reg_master    1        register bus, global registers, memory requests
   ecs_chan_regs     8        channel registers and counters
   wrappers                   ecs_sram_bank, ecs_sram_grid, ecs_clock_gate,
                              ecs_sync, ecs_reset_sync
   ================  =======  ==================================================

A sample passes the input register, two lane stages and two reduction stages
and reaches its queue in the sixth cycle. Each reduction output carries the
context presented 8 cycles before its bundle, with the trims that were
driven for that context and a valid bit that is clear for contexts presented
in reset or while clearing.

2.1 Calibration rule
--------------------

The lanes saturate each residual to 8 bits, so a bundle of 8 lanes gives a
residual sum within 11 bits. Queues and banks store unscaled residual sums
with their sample count and the applied trim, and the gain and rounding are
applied once, to the whole total, when a half reaches 8 samples:

.. code-block:: text

   new = clamp(A - floor((2*g*S + 64*n) / (128*n)), 0, 255)

with GAIN g in units of 1/64. Rounding once makes the result independent of
how edges were grouped into bundles. A rounded scaled residual per bundle, as
first planned, wrote 128 where 127 is due for gain 1/4 and residuals
{1,1,1,1,1,5,5,5} arriving one per cycle.

Samples measured under different applied trims are never combined. A queue
merges a record only into the youngest entry of its context, and only if that
entry has the record's trim, so no record overtakes older samples of its
stream. A bank half keeps bits [1:0] of the trim of its samples as a tag,
and a record with another tag discards the stored samples, because the
queue and the bank keep each stream in order, so the record is the newer
one. The bank half has room for 2 tag bits only (11 bits of sum and 3 of
count), so a trim change by a multiple of 4 goes unseen and the older
samples are then taken as measured under the newer trim. This is a known
limit of the word format.

2.2 Widths
----------

The widths below follow from the ranges stated in the specification.

.. table:: Derived widths

   ==============================  ===========================  ========
   Quantity                        Range                        Bits
   ==============================  ===========================  ========
   residual meas - prog - offset   -12,287 to 12,286            15 signed
   bundle residual sum             8 x [-128, 127]              11 signed
   queue entry count               at most 63                   6
   queue entry sum                 63 x [-128, 127]             14 signed
   bank half sum                   7 x [-128, 127]              11 signed
   bank half count                 at most 7                    3
   trigger total count             7 + 63                       7
   trigger total sum               70 x [-128, 127]             15 signed
   numerator 2 g S + 64 n          255 x 2 x 8,960 + 4,480      24 signed
   quotient                        at most 511 in magnitude     10 + sign
   ==============================  ===========================  ========

A queue entry holds 8 bits of context, 8 of trim, 6 of count and 14 of sum,
36 bits. Eight entries per queue and 16 queues hold 4,608 bits.

3. Pipelines
============

3.1 Trim lookup
---------------

The context is registered at the end of cycle n, the grid samples it at the
end of n + 1, the read data is registered at the end of n + 2 and the trims
drive the ports in cycle n + 3. The latency of 3 cycles meets the limit of 4.

3.2 Bank operation
------------------

The bank pipeline runs one operation per cycle.

.. table:: Bank stages

   =====  ===============================================================
   Stage  Action
   =====  ===============================================================
   B0     pop one queue head, or take an AHB bank read
   B1     address on port A, compare with the write on port B
   B2     read data registered at the macro, forwarding compares made
   B3     newest of three results in flight or the read word, add, trigger
   B4     write the word on port B
   =====  ===============================================================

An operation in B3 takes the newest result of the three operations ahead of
it. The third one writes on the edge where this one reads, and the read is
then not issued at all, because the macro gives undefined data on a
same-word read and write. The loop from the result register through the
select and the adder is one cycle. The read of the bank macro (6.93 ns clock
to data with derate) leaves 0.51 ns, so the read data is registered at the
macro and only the forwarding select follows it.

3.3 Grid writes
---------------

A trigger in B3 reaches the channel's grid write buffer 6 cycles later. Each
grid has a two-entry buffer that merges the halves of one word into one
masked write. A write waits one cycle only when its word is read on this edge
but was not read on the previous one. Otherwise it is made at once, with the
trim output built from the previous output when the word is being read. With
two entries of different words one can always go, so the buffer holds two
entries at most. An AHB access waits for an empty buffer, and after 16
cycles its bank stops popping until the access has been made.

3.4 Vector bus
--------------

The 320-bit vector bus is registered once near the north edge and once near
the south edge, for a latency of 2 cycles.

4. Memories
===========

The 12 macros are the kit's two-port SRAMs, behind wrappers that tie the
BIST inputs off and A_DLY and B_DLY to 1.

.. table:: Memories

   ===============  ==================================  =====  ==============
   Use              Macro                               Count  Size (um)
   ===============  ==================================  =====  ==============
   accumulator      RM_IHPSG13_2P_512x32_c2_bm_bist     4      685.5 x 219.8
   correction grid  RM_IHPSG13_2P_256x16_c2_bm_bist     8      420.0 x 137.0
   ===============  ==================================  =====  ==============

The macros take 4 x 0.1507 + 8 x 0.0575 = 1.063 mm2. A bank word at address
``{channel bit, context}`` holds the rise half in [15:0] and the fall half in
[31:16]. A grid word at address ``context`` holds the rise trim in [7:0] and
the fall trim in [15:8]. Both wrappers assert that port A never reads a word
that port B writes on the same edge, except for the grid's substitution,
because the kit's behavioural model returns old data there and silicon does
not.

5. Floorplan
============

The core is a 2:1 rectangle of 3,188.6 x 1,595.2 um (5.086 mm2) inside a
die of 3,208.8 x 1,617.8 um (5.19 mm2, within the 7 mm2 outline). It is
sized for a starting utilization of 62%, counted as the standard-cell area of
the placed netlist plus the macro area over the core area. The placed netlist
is the one after the scan swap: 2.090 mm2 of cells and 1.063 mm2 of macros
give 61.98%. Sized on the synthesized netlist instead (1.698 mm2), the core
was 4.46 mm2 and placement ended at 73% (run R02). The clock tree and
repair bring the routed design to 66.7%. Data enters along the south edge, so
the channel logic fills the south half and the banks sit above their channel
pairs.

.. table:: Regions

   ========================  ================================================
   Region                    Placement
   ========================  ================================================
   channel slots 0 to 7      8 columns of 361.1 um over x 0 to 2,888.6 um
   input registers           a strip about 110 um high along the south edge
   grids                     rotated, one per slot above the input strip,
                             pins facing the pair's logic, 10 um apart
                             between pairs
   banks                     rotated, flush with the north edge, one per pair
   vector bus                a corridor of 300 um at the east edge
   AHB, bridge, registers    west end, beside the west pins
   ========================  ================================================

Grids of neighbouring pairs stand 10 um apart, because abutted grids put
their n-wells closer than rule NW.b1 allows (run R04). The south edge
carries 2,304 pins, 248 per channel slot (1.46 um apart) and
the 320 bits of ``vec_out`` in the corridor. The north edge carries
``vec_in`` above ``vec_out``, and the west edge the AHB port, clocks, resets
and scan. Signals route on Metal2 to TopMetal1, and TopMetal2 is the chip's
power layer.

The vector bus and the 1,856 channel inputs share the south strip, where the
grids block Metal1 to Metal4 and the power grid takes part of Metal5 and
TopMetal1. The via demand where the bus drops to its flops and climbs back is
what a wire-only congestion estimate misses, as "Multi-layer Global Routing
Considering Via and Wire Capacities" (section "Via Capacity") shows, so the
grid's via stacks are kept out of that part of the corridor.

The corridor is otherwise open to the cells of the channel beside it. In
the base this draws part of channel 7's queues out of pair 3's column (run
R07). The 150 MHz grade holds the corridor between the drop zones to 30%
cell density while its cells are placed and spread, so that channel 7's
logic stays in its slot and its queues beside bank 3 (run R19).

6. Power grid
=============

The grid uses Metal1 rails, Metal5 horizontal straps, TopMetal1 vertical
straps and TopMetal2 horizontal straps that carry the block's supply pins.
The SRAMs' supply pins are Metal4 bars which run west to east once the macro
is rotated, parallel to Metal5, so each macro gets its own TopMetal1 straps
that cross every bar at least twice, joined to the bars by stacked Via4 and
TopVia1. The static drop limit is 3% of the supply on each rail.

7. Timing budgets
=================

The budgets below are at the slow corner with 5% derate, before clock skew.

.. table:: Budgets

   ===================================  ===============================
   Path                                 Available
   ===================================  ===============================
   channel input to input register      7.692 - 3.5 - 0.25 = 3.94 ns
   trim register to ch_trim_*           7.692 - 3.8 - 0.25 = 3.64 ns
   vector bus port to register          7.692 - 3.1 - 0.25 = 4.34 ns
   AHB port to register                 20 - 9 - 0.6 = 10.4 ns
   grid read, 5.14 x 1.05 = 5.40 ns     2.04 ns for wire and setup
   bank read, 6.6 x 1.05 = 6.93 ns      0.51 ns for wire and setup
   ===================================  ===============================

The bank read cannot close on a balanced tree. The bank macros' clock pins
are therefore fed about 1 ns ahead of the registers, because their inputs
come straight from registers with over 5 ns of slack. In the routed layout
the bank macros' clock arrives 1.03 to 1.15 ns ahead of the register mean at
the slow corner after the clock tree (run R05).

The design is one flat level, so the sign-off command's timing, on the
extracted layout at every corner and in both modes, is the flat timing of
the block, and no separate flat analysis is needed.

8. Test and clock gating
========================

Every flip-flop becomes a scan flip-flop (sg13g2_sdfrbp_1) after the
floorplan and is stitched by location after the first global placement into
the scan chains that the integration notes list (section 6). Each chain
stays in one clock domain, so shift needs no lockup latch, and no chain ends
on a synchronizer's first stage. Clock gates are sg13g2_slgcp_1 behind
``ecs_clock_gate``, with the test enable tied to ``scan_en``.

9. Sizing and sign-off
======================

LANES is 8 as planned. The first synthesis gave 96,507 cells (run R01),
within 2% of the planned 95,000, so it was not lowered. The design is flat, so the sign-off command's
timing is the flat timing of the block. Sign-off runs
``signoff/hawkweed_ecs.toml`` against the locked limits.

10. RTL freeze
==============

The RTL is frozen from commit 4159658, on which the first whole sign-off
passed (run R05). After it, an RTL change needs a reason from a report, a
review or a failing test, written in its commit message. The die area target
is set from the measured figures of that run: 2.333 mm2 of placed cells,
1.063 mm2 of macros, 66.8% utilization, and a die of 3,208.8 x 1,617.8 um
(5.19 mm2).
