.. ===========================================================================
.. interface.rst      ports, registers and behaviour of hawkweed_ecs
.. ===========================================================================

=================================
Hawkweed-ECS interface
=================================

Hawkweed-ECS is the edge calibration sequencer of the tester timing ASIC.
Every ``core_clk`` cycle it returns rise and fall trims for the context that
each of 8 pin channels presents, takes up to LANES measured edges per channel
back from the time-to-digital converters, and writes corrected trims into the
correction grid that the pins read. This document states what is seen at the
ports and in the registers, fully enough to verify the block from. Cycle
numbers below count ``core_clk`` rising edges, and "the end of cycle n" is
the edge that closes cycle n.

1. Parameters
=============

The block has two parameters. They are fixed in the top module and are not
overridden by the testbench.

.. table:: Parameters

   ==========  =======  =================================================
   Name        Value    Meaning
   ==========  =======  =================================================
   LANES       8        edges per channel per cycle, accepted 2 to 8
   EDGE_DELAY  8        cycles from a context to the edges measured for it
   ==========  =======  =================================================

2. Ports
========

Channel c, edge e occupies bit field ``c*LANES + e`` of each edge vector and
field ``(c*LANES + e)*13 +: 13`` of each time vector. Channel c occupies
``8*c +: 8`` of ``ch_ctx`` and of each trim vector. Widths are given at
LANES = 8.

.. table:: Ports

   ===================  ===  =====  ==========  ============================================
   Port                 Dir  Width  Clock       Function
   ===================  ===  =====  ==========  ============================================
   core_clk             in   1                  core clock, 130 MHz
   core_rst_n           in   1      async       core reset, active low
   fab_clk              in   1                  AHB HCLK, 50 MHz, asynchronous to core_clk
   fab_rst_n            in   1      async       AHB HRESETn, active low
   ch_ctx               in   64     core_clk    context: [4:0] timing set, [7:5] history
   ch_edge_valid        in   64     core_clk    edge present
   ch_edge_pol          in   64     core_clk    0 rising, 1 falling
   ch_edge_meas         in   832    core_clk    measured time, unsigned ps
   ch_edge_prog         in   832    core_clk    programmed time, unsigned ps
   ch_trim_rise         out  64     core_clk    rise trim for the context
   ch_trim_fall         out  64     core_clk    fall trim for the context
   vec_in               in   320    core_clk    vector bus from the pattern sequencer
   vec_out              out  320    core_clk    vector bus to the drive formatters
   ahb_hsel             in   1      fab_clk     AHB-Lite slave select
   ahb_haddr            in   16     fab_clk     byte address
   ahb_htrans           in   2      fab_clk     transfer type
   ahb_hwrite           in   1      fab_clk     write
   ahb_hsize            in   3      fab_clk     transfer size
   ahb_hburst           in   3      fab_clk     burst type, not used
   ahb_hprot            in   4      fab_clk     protection, not used
   ahb_hwdata           in   32     fab_clk     write data
   ahb_hready           in   1      fab_clk     previous transfer complete
   ahb_hrdata           out  32     fab_clk     read data
   ahb_hreadyout        out  1      fab_clk     transfer complete
   ahb_hresp            out  1      fab_clk     0 OKAY, 1 ERROR
   scan_en              in   1      static      scan shift enable
   scan_mode            in   1      static      scan test mode
   scan_in              in   24     shift       scan chain inputs
   scan_out             out  24     shift       scan chain outputs
   ===================  ===  =====  ==========  ============================================

In functional mode ``scan_en`` and ``scan_mode`` are 0. The RTL drives
``scan_out`` low. The chains are inserted in the layout and described in
section 11.

3. Trim lookup
==============

The context that channel c presents in cycle n is registered at the end of
cycle n. The grid reads word ``ch_ctx`` (all 8 bits form the word address) at
the end of cycle n+1, and the read data is registered at the end of cycle
n+2. ``ch_trim_rise`` carries bits [7:0] of the word and ``ch_trim_fall``
bits [15:8], in cycle n+3. The lookup latency is therefore 3 cycles.

The trim output register is loaded at the end of every cycle k as follows,
first rule first:

.. table:: Trim output register

   ============================================================  =======================================
   Condition                                                     Value in cycle k+1
   ============================================================  =======================================
   core in reset                                                 0x00 for both trims
   clearing in cycle k (section 8)                               0x80 for both trims
   a write with substitution made at the end of cycle k-1 (6.3)  previous output, written bytes replaced
   otherwise                                                     the word read at the end of cycle k-1
   ============================================================  =======================================

The trims that a channel drives in cycle n+3 are the applied trims of the
context that it presented in cycle n.

4. Sample path
==============

4.1 Pairing and qualification
-----------------------------

The edge bundle that channel c presents in cycle m was measured under the
context that it presented in cycle m - EDGE_DELAY and under the applied trims
for that context. The bundle is registered at the end of cycle m and is
qualified in cycle m+1. An edge is qualified when all of these hold in cycle
m+1:

- its ``ch_edge_valid`` bit was 1 in cycle m;
- the channel's enable bit in CTRL is 1;
- the core is not clearing;
- the paired context is valid. A context presented in cycle n is valid when
  the core was out of reset and not clearing in cycle n+1.

Unqualified edges are ignored everywhere, counters included.

4.2 Lanes
---------

Each lane computes, with two's complement arithmetic and no loss of bits,

.. code-block:: text

   r  = meas - prog - offset          (15 bits signed; offset is the lane's OFFSET)
   r8 = min(max(r, -128), 127)        (8 bits signed)
   reject = |r| > THRESH              (channel's THRESH, unsigned)

A qualified edge is accepted when ``reject`` is 0 and rejected otherwise. The
lane's ACCEPT or REJECT counter counts it at the end of cycle m+2, whether or
not a clear has started by then. OFFSET, THRESH and the channel enable are
taken as they are in cycle m+1.

4.3 Reduction
-------------

For each channel and polarity p the reduction forms, over the accepted edges
of polarity p in one bundle, the count ``n`` (0 to LANES) and the residual sum
``S = sum(r8)`` (11 bits signed). A polarity with n > 0 becomes a sample
record ``{ctx, A, n, S}``, where ctx is the paired context and A is its
applied trim of polarity p (rise trim for p = 0). The record arrives at the
merge queue of (channel, p) in cycle m+5, and the queue is updated at the end
of cycle m+5.

5. Merge queues
===============

There are 16 queues, one per channel and polarity. Each holds up to 8
entries in arrival order. An entry holds ``{ctx, A, n, S}`` with n at most 63
and S as a 14-bit signed sum.

An arriving record is handled in this order:

1. If the youngest entry whose ctx equals the record's has the record's A, is
   not being popped in this cycle, and its n plus the record's n is at most
   63, the record is merged into it (n and S added).
2. Otherwise, if the queue held fewer than 8 entries at the start of the
   cycle, the record is appended as a new entry. An entry popped in this
   cycle still counts as held.
3. Otherwise the record is dropped, and the channel's DROP counter of
   polarity p increases by the record's n (its edge count).

Only the youngest entry of the record's ctx is considered for a merge, so a
record never joins an entry that lies ahead of a younger entry of its ctx.
Merges never change the order of entries.

6. Banks, trim calculation and grids
====================================

6.1 Bank pipeline
-----------------

Bank k (0 to 3) serves channels 2k and 2k+1 and pops their four queues in the
order (2k, rise), (2k, fall), (2k+1, rise), (2k+1, fall), numbered 0 to 3.
In cycle t (stage B0) it pops the head of one non-empty queue, searching
from the queue after the one popped last. After a reset or a clear the search
starts at queue 0. The entry leaves its queue at the end of cycle t. An AHB
read of the bank takes the B0 slot instead of a pop and leaves the search
order unchanged. Pops stop while the core is clearing, and while a grid of
the pair holds a starved AHB access (section 6.4). COMMITS counts each
popped operation when it writes back in B4, and DISCARD counts the discards
of B3 at the end of B4, also when a clear has begun by then.

The popped record's word address is ``{c - 2k, ctx}`` (9 bits). The
operation reads the word on port A (B1, B2) and computes in cycle t+3 (B3).
Its result is written on port B at the end of cycle t+4 (B4). A bank word is
two halves, rise in [15:0] and fall in [31:16]:

.. table:: Bank half

   =========  =====  ===============================================
   Bits       Name   Meaning
   =========  =====  ===============================================
   [10:0]     S      residual sum of the stored samples, signed
   [13:11]    n      number of stored samples, 0 to 7
   [15:14]    tag    bits [1:0] of the applied trim of those samples
   =========  =====  ===============================================

In B3 the operation takes the newest value of its word: the result of the
nearest of the three operations ahead of it that addressed the same word,
else the word read from the macro. With half ``(S_o, n_o, tag_o)`` of its
polarity it then computes:

.. code-block:: text

   if n_o != 0 and tag_o != A[1:0]:    stored samples were measured under
       DISCARD += n_o                  another trim; they are discarded
       S_o = 0 ; n_o = 0
   S_t = S_o + S
   n_t = n_o + n
   if n_t >= 8:  trigger(S_t, n_t, A) ; half = {A[1:0], 0, 0}
   else:         half = {A[1:0], n_t, S_t}

The other half is written back unchanged. A record whose samples were
measured under an older trim than the stored ones cannot arrive, because a
queue and a bank keep the order of each (channel, polarity, context) stream.
A trim change by a multiple of 4 is not detected by the 2-bit tag. Samples
from before such a change are then combined with newer ones as if measured
under the newer trim. Such a trigger writes a value up to
``ceil(g*|D| / (64*n_t))`` codes away from the one that the same samples would
give had all been measured under A, where D is the sum over the older
samples of their trim minus A, for a pin whose edge moves 1 ps per trim
code. The older samples are at most 7 of the n_t >= 8, so at GAIN 64 a
change of 4 moves the value by up to 4 codes and a change of 8 by up to 7.
The trigger clears the half, so the error does not carry into the next one.

Back-to-back operations on one word are taken at full rate. Because the
macro has no collision handling, a port A read is not issued when port B
writes the same word on the same edge. The forwarded result supplies it.

6.2 Trim calculation
--------------------

A trigger in B3 in cycle t computes, with the channel's GAIN register value g
(8 bits unsigned, 64 = 1.0) in cycle t:

.. code-block:: text

   N   = 2*g*S_t + 64*n_t
   R   = floor(N / (128*n_t))           (rounds g*S_t/(64*n_t) half up)
   new = min(max(A - R, 0), 255)

The gain and the rounding are applied once, to the whole total. The request
``{word = ctx, polarity, new}`` reaches the channel's grid write buffer in
cycle t+6 and enters it at the end of cycle t+6. The channel's UPDATES counter
counts it then.

6.3 Grid write buffer and collisions
------------------------------------

Let R(t) be the word that port A reads at the end of cycle t, which is the
context registered at the end of cycle t-1. Each grid has a write buffer of
two entries, each a word address with a rise byte and a fall byte, either of
them valid. At the end of cycle t:

- An entry present during cycle t may be written if its word W differs from
  R(t), or if W = R(t) = R(t-1). In the second case the trim output register
  loads the previous trim output with the written bytes replaced.
- If both entries may be written, the older one is. At most one write is
  made on port B per edge, with a byte mask of the valid bytes.
- An arriving request for a word that has an entry which is not being written
  at this edge overwrites that entry's byte of its polarity. Otherwise it
  takes a new entry.

An entry that may not be written waits exactly one cycle, so the buffer
never holds more than two entries. Port B never writes a word on the edge
where port A reads it, except with the substitution above. The grid wrapper
asserts this.

6.4 AHB access to a grid
------------------------

An AHB access to a grid word is made on port B at the end of a cycle in
which the write buffer holds no entry. A read may always go then. A write
follows the collision rule of 6.3, with substitution, and stays pending
while the rule holds it. Trim requests arriving meanwhile enter the buffer
and are written first. The grid counts the cycles in which a taken access
is not made, from the cycle it takes the access. After 16 such cycles the
bank of its channel pair stops popping, from the next cycle until the access
has been made, so the buffer drains within the trim calculation's latency
plus two cycles. An AHB read of a grid returns the word as stored after every
earlier write.

7. Vector bus
=============

``vec_out`` in cycle t+2 equals ``vec_in`` in cycle t. Both stages are reset
to zero, so ``vec_out`` drives zero while the core is in reset. Clearing does
not affect the vector bus.

8. Reset and clearing
=====================

8.1 Core reset
--------------

``core_rst_n`` is asserted asynchronously and released through a two-stage
synchronizer: the core leaves reset after the second ``core_clk`` edge that
samples ``core_rst_n`` high. While the core is in reset:

- every core register holds its reset value, ``ch_trim_*`` and ``vec_out``
  drive zero, and channel inputs are ignored;
- every AHB transfer receives an ERROR response;
- the fabric half of the bridge is cleared (section 9.3).

A clear starts in the first cycle out of reset.

8.2 Clearing
------------

A clear lasts exactly 512 cycles, starting after a core reset or in the cycle
after a write of 1 to CTRL.CLEAR (ignored while clearing). In clearing cycle
i, every bank writes zero to word i and, for i below 256, every grid writes
0x8080 to word i. A clear leaves every register and counter as it is. While
clearing:

- channel samples are ignored, queues hold no entries, and no pop, bank
  operation, trim request or buffered grid write from before the clear
  completes. None of them counts, except that lane counts follow 4.2;
- the trims drive 0x80 (section 3), and the vector bus runs normally;
- register accesses complete normally, and accesses to bank or grid space get
  an ERROR response;
- STATUS.CLEARING reads 1.

8.3 Fabric reset
----------------

``fab_rst_n`` is asserted asynchronously and released through a two-stage
synchronizer on ``fab_clk``. While the fabric domain is in reset, including
the two ``fab_clk`` cycles after ``fab_rst_n`` rises, ``ahb_hreadyout`` is
low. A transfer whose address phase ends at the first or second ``fab_clk``
edge that samples ``fab_rst_n`` high makes no access and gets an ERROR
response, whose first cycle is the first cycle out of reset. The core keeps
every register and memory. An AHB access that was in progress when the
fabric reset was asserted may or may not take effect in the core. If it takes
effect, a register write lands within six ``core_clk`` cycles of the
assertion and a bank or grid takes the access (6.4) within seven, the cycle
running at the assertion being the first.
Its answer is discarded, and the core takes no new request until that access
has finished.

9. AHB-Lite slave
=================

9.1 Transfers
-------------

A transfer starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are
1 at a ``fab_clk`` edge. IDLE and BUSY transfers get a zero-wait OKAY.
Bursts are taken as single transfers, and ``ahb_hburst`` and ``ahb_hprot``
are ignored. Only word transfers (``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0)
are supported.

In the data phase ``ahb_hreadyout`` is low until the answer is known. An
ERROR response takes two cycles, with ``ahb_hresp`` high in both and
``ahb_hreadyout`` low in the first. The number of wait states is not fixed,
because the access crosses to ``core_clk``. Outside reset and its own data
phases, ``ahb_hreadyout`` is high.

The first row that matches a transfer gives its response.

.. table:: Responses

   ======================================================  ==========================
   Transfer                                                Response
   ======================================================  ==========================
   address phase ending in a fabric reset's release (8.3)  ERROR, no access
   address phase ending while the core is in reset (9.3)   ERROR, no access
   core reset asserted in the data phase                   ERROR, or OKAY (12)
   size other than word, or unaligned                      ERROR, no access
   write to bank space                                     ERROR, no access
   bank or grid space while clearing                       ERROR, no access
   unmapped address                                        OKAY, reads 0, no access
   any other                                               OKAY after the access
   ======================================================  ==========================

Clearing is judged in the ``core_clk`` cycle that takes the access.

9.2 Address map
---------------

.. table:: Address map

   ===============  ==================  =======================================
   Byte address     Space               Word
   ===============  ==================  =======================================
   0x0000-0x08FF    registers           section 10
   0x4000-0x5FFF    banks               bank k = addr[12:11], word = addr[10:2]
   0x8000-0x9FFF    grids               grid c = addr[12:10], word = addr[9:2]
   ===============  ==================  =======================================

A bank read returns the 32-bit word through the bank pipeline, so it sees
every earlier operation. The writes of a clear are not operations and are
not counted in COMMITS. A grid access uses bits [15:0] of the data, and a
grid read returns zero in bits [31:16].

9.3 Clock crossing and resets of one domain
-------------------------------------------

Each transfer crosses by a request toggle into ``core_clk`` and an
acknowledge toggle back. Address, data and direction are held in registers
without reset from before the request toggles until the answer returns. Each
domain takes the other's reset as a synchronized level and uses it only as a
synchronous clear of its own half of the bridge. Each toggle passes a
synchronizer one stage longer than that of the other domain's reset, so a
toggle that a reset changes is never seen before that reset.

The core's reset is stretched by 24 core cycles after its release, so that
the fabric domain always samples it. AHB transfers get ERROR until the
fabric domain has seen the release, which is at most 27 ``core_clk`` cycles
(two of the synchronizer, one for a late capture and 24 of the stretch), one
crossing delay and three ``fab_clk`` cycles after ``core_rst_n`` rises. The
timing constraints hold the crossing delay to one ``core_clk`` period, so
this window closes at most 275.4 ns after the rise at 130 MHz and 246.7 ns
at 150 MHz. A transfer whose address phase ends after the window gets no
ERROR for the reset.

10. Registers
=============

All registers are 32 bits wide. Bits not listed read 0 and ignore writes.
A write of any value to a counter clears it, and the clear wins over a count
in the same cycle. Counters wrap. A count that lands at the end of cycle k
uses COUNT_EN of cycle k. A write to CTRL sets every field, also while a
clear runs, when CLEAR itself is ignored. Addresses within register space
that no register occupies behave as unmapped space.

.. table:: Global registers

   =======  ========  ====  ===========  ==========================================
   Address  Name      Type  Reset        Fields
   =======  ========  ====  ===========  ==========================================
   0x0000   CTRL      RW    0x0000FF02   [0] CLEAR (write 1 to start, reads 0),
                                         [1] COUNT_EN, [15:8] channel enable
   0x0004   STATUS    RO    0x00000000   [0] CLEARING
   0x0008   ID        RO    0x45430108   [31:16] 0x4543, [15:8] version 1,
                                         [7:0] LANES
   0x000C   CYCLES    CNT   0            core cycles, 32 bits
   0x0010   COMMITS0  CNT   0            bank 0 operations written back, 32 bits
   0x0014   COMMITS1  CNT   0            bank 1
   0x0018   COMMITS2  CNT   0            bank 2
   0x001C   COMMITS3  CNT   0            bank 3
   0x0020   DISCARD0  CNT   0            bank 0 samples discarded on a tag
                                         mismatch, 16 bits
   0x0024   DISCARD1  CNT   0            bank 1
   0x0028   DISCARD2  CNT   0            bank 2
   0x002C   DISCARD3  CNT   0            bank 3
   =======  ========  ====  ===========  ==========================================

The reset value of ID is shown at LANES = 8. Every counter counts only in
cycles in which CTRL.COUNT_EN is 1, CYCLES included, so a rate taken from two
counters over one enabled window is exact. Each channel c has a block at
0x0100 + 0x100*c, with lane e at the offsets below.

.. table:: Channel registers

   ===============  ==========  ====  ======  ======================================
   Offset           Name        Type  Reset   Fields
   ===============  ==========  ====  ======  ======================================
   0x00             GAIN        RW    0x40    [7:0] unsigned, 64 = 1.0
   0x04             THRESH      RW    0x3FFF  [13:0] unsigned ps
   0x08             UPDATES     CNT   0       trim requests, 32 bits
   0x0C             DROP_RISE   CNT   0       rise edges dropped, 16 bits
   0x10             DROP_FALL   CNT   0       fall edges dropped, 16 bits
   0x20 + 4*e       OFFSET      RW    0       [12:0] signed ps
   0x40 + 4*e       ACCEPT      CNT   0       accepted edges, 16 bits
   0x60 + 4*e       REJECT      CNT   0       rejected edges, 16 bits
   ===============  ==========  ====  ======  ======================================

11. Test
========

All flip-flops are scan flip-flops in chains of at most 1,000, 23 on
``core_clk`` and 1 on ``fab_clk``, from ``scan_in[i]`` to ``scan_out[i]``.
In shift mode (``scan_en`` = 1, ``scan_mode`` = 1) both clocks run at 25 MHz.
``scan_mode`` bypasses the reset synchronizers, so each register's reset
follows its reset port, and ``scan_en`` forces every clock gate open through
its test enable. Scan ports have a 10 ns input and output budget at 25 MHz.

12. Order of requests that meet
===============================

.. table:: Requests on one resource

   ========================================  ==================================================
   Requests                                  Outcome
   ========================================  ==================================================
   pin read and trim write, one grid word    write deferred one cycle, or made with
                                             substitution when the word was also read on the
                                             previous edge (6.3)
   two trim writes, one grid word            merged in the write buffer, the later value wins
                                             for a byte
   pin read and AHB grid write, one word     as a trim write, after the buffer has drained
   AHB grid access and trim writes           AHB waits for an empty buffer; after 16 cycles
                                             the bank stops popping (6.4)
   two operations on one bank word           the later one takes the earlier one's result
                                             through forwarding, at full rate
   AHB bank read and pops                    the read takes the B0 slot ahead of every queue
   record arrival and pop of its entry       the popped entry takes no merge; the record
                                             takes a new entry or is dropped (5)
   counter count and counter write           the write clears the counter
   clear command and any traffic             traffic is discarded from the first clearing
                                             cycle (8.2)
   AHB transfer and core reset               ERROR, except that a transfer whose access the
                                             core completed before the reset may get OKAY with
                                             its data; a register write in flight may be lost
   AHB transfer and fabric reset             the access may or may not take effect (8.3)
   ========================================  ==================================================
