.. ===========================================================================
.. design_review.rst  review findings on the plan and their cover
.. ===========================================================================

==========================
Hawkweed-ECS design review
==========================

The plan was reviewed twice against the statement of work by readers who had
no part in it. Each finding below is a failing case worked through the plan,
with the fix taken into the specification and the test or run that covers
it. Bench runs are named by their ``+test`` argument. No finding eased a
requirement.

1. First review
===============

The first review worked ordinary operation, limits and mode changes, and the
budgets through the plan.

.. table:: First review

   =====  ========  ==================================================  ==================================================  ===========================================
   Id     Severity  Failing case                                        Fix                                                 Cover
   =====  ========  ==================================================  ==================================================  ===========================================
   DR-1   high      A queue entry merged 12 edges measured at trim 128  Samples of different applied trims are never        ``step`` (constant error, gains 1 and 0.5,
                    (residual +10) with 4 at 118 and kept the newest    combined: a queue merges a record only into the     every trim compared with the model),
                    trim, writing 110 where 118 was due, and the loop   youngest entry of its context at equal trim, and a  ``bank`` (tag discard)
                    settled into a 1 LSB limit cycle.                   bank half tags its samples with the trim's low
                                                                        bits (see R2-4 for the final word format).
   DR-2   high      The collision rule looked at the previous edge's    Each write is compared with the word that port A    ``grid`` (V,V,W / W,V / V,W,W / X,Y,W with
                    read, so a write to W held from X,Y,W landed on     samples on the same edge. Write at once if it       writes at every offset), grid wrapper
                    the edge where port A read W.                       differs, write with substitution if the previous    assertion in every run
                                                                        edge read the same word, else wait one cycle.
   DR-3   high      With channel 1 idle, bank 0 popped channel 0's      A two-entry write buffer per grid merges the        ``grid`` (one channel of a pair idle),
                    rise and fall queues back to back, and a held       halves of one word into one masked write, and an    ``workload``
                    write and the next one met on one edge of port B.   unblocked entry goes first.
   DR-4   high      A core reset alone after an odd number of           Each domain takes the other's reset as a            ``reset_core``, ``reset_fab``
                    transfers left the fabric's toggle at 1, so the     synchronized level and clears its half of the
                    last transfer ran again. A fabric reset alone       bridge with it. AHB answers ERROR while the core
                    made a spurious access to address 0.                is in reset.
   DR-5   high      A commanded clear blanked ``vec_out`` for 512       Only ``core_rst_n`` blanks ``vec_out``. During a    ``clear``
                    cycles and answered the status poll with ERROR,     clear the vector bus runs, register accesses
                    and old queue entries popped into the cleared       complete, memory accesses get ERROR, the trims
                    bank.                                               drive 0x80 and every queue and pipeline is
                                                                        flushed.
   DR-6   medium    The 8 bundles after a reset or clear met the        A valid bit travels with the delayed context and    ``reset_core``, ``clear``
                    delay line's reset value and added up to 64 edges   is clear for contexts presented in reset or while
                    per channel to context 0 under a trim of 0.         clearing.
   DR-7   high      Rotated SRAMs have their Metal4 supply bars         Each macro gets its own TopMetal1 straps across     power grid check of the flow, sign-off
                    parallel to Metal5, so Metal5 straps never          every bar, joined by stacked Via4 and TopVia1.      ``grid`` and ``ir``
                    crossed them and all 12 macros were unpowered.
   DR-8   medium    A slot's south half held only lanes and input       Each slot uses the full height, with queues,        floorplan check (each pair's queues,
                    registers at 62%, leaving no room for queues,       context delay and registers in the north half       context delays and bank pipeline placed
                                                                                                                            beside its bank, run R05)
                    context delay and registers.                        beside the bank.
   DR-9   medium    An 80 um input strip held 232 scan flops, 248 port  The strip is about 110 um high and the grids sit    floorplan check (strip height); the
                    buffers and 31 leaf clock buffers at 69% before     30 um higher. The trim latency is unchanged.        strip's density after repair is
                    repair and hold buffers.                                                                                66.8% placed, 72.2% after the clock tree
                                                                                                                            and 73.3% final, slot 6 at 77.8% (run
                                                                                                                            R07). The ECO trial of hold buffers on
                                                                                                                            every input path is not run
   DR-10  medium    The kit's behavioural SRAM model returns old data   Both SRAM wrappers assert that no unguarded         wrapper assertions in every run
                    on a same-edge read and write, so a collision bug   same-word read and write share an edge.
                    passes every RTL simulation.
   =====  ========  ==================================================  ==================================================  ===========================================

2. Second review
================

The second review read the revised plan and the requirements. Its cases were
run on the design where it was built.

.. table:: Second review

   =====  ========  ==================================================  ==================================================  ===========================================
   Id     Severity  Failing case                                        Fix                                                 Cover
   =====  ========  ==================================================  ==================================================  ===========================================
   R2-1   high      An asynchronous fabric reset cleared the held       Address, data and direction registers have no       sign-off ``crossings`` (qualified data,
                    address and data while the core used them, so a     reset. Each domain takes the other's reset only     synchronizer structure), ``reset_fab``,
                    write strobe could meet a half-cleared address.     as a synchronized, stretched level used as a        ``reset_core``. The asynchronous window
                    A core reset changed ``ahb_hreadyout`` between      synchronous clear, and toggles pass one more        itself cannot be shown in RTL
                    fabric edges.                                       synchronizer stage than that level.                 simulation.
   R2-2   high      With one channel of a pair active and every pop     After 16 cycles of waiting the bank stops popping   ``starve``
                    triggering, the write buffer never emptied, so an   until the buffer is empty and the AHB access has
                    AHB grid access waited for ever.                    been made.
   R2-3   high      After a fabric reset the answer of an abandoned     After a fabric reset the core half marks the        ``reset_fab`` (slow grid read in flight)
                    grid read was returned as the answer to the next    outstanding access for discard, suppresses its
                    read.                                               acknowledge and takes no new request until it has
                                                                        finished.
   R2-4   high      Rounding the scaled residual per bundle gave 128    Queues and banks store unscaled residual sums, and  ``step`` (the case in one bundle and one
                    for gain 1/4 and residuals {1,1,1,1,1,5,5,5} one    the gain and rounding are applied once to the       per cycle), model unit check
                    per cycle, where 127 is due and is obtained when    total. Samples of another trim are discarded by
                    they arrive in one bundle.                          tag, with the limit that a change by a multiple
                                                                        of 4 is not detected.
   =====  ========  ==================================================  ==================================================  ===========================================

The bank's trim tag was reviewed once more from the requirements and the
plan alone, after run R09 showed mixed triggers landing up to 2 codes from
the unmixed value in steady operation (GAIN 64, noise of 4 ps) and up to 6
codes after a delay step of 8. The proposal under review widened the tag to
3 bits and saturated the stored sum to 10 bits.

.. table:: Third review (trim tag)

   =====  ========  ==================================================  ==================================================  ===========================================
   Id     Severity  Failing case                                        Fix                                                 Cover
   =====  ========  ==================================================  ==================================================  ===========================================
   R3-1   high      A proposed 3-bit trim tag, with the stored sum      The proposal is not adopted. The bank half keeps    run R09 (reference model, 16 cases), model
                    narrowed to 10 bits and saturated, still misses a   the 2-bit tag and the lossless 11-bit sum, and the  check test_mixed_trims_stay_within_bound
                    trim change by 8 or 16 (up to 7 and 14 codes off    error bound of a mixed trigger is stated in the
                    at GAIN 64), and 7 stored edges at 100 ps followed  interface specification, section 6.1. A lossless
                    by one more give a correction of 76 codes where     16-bit format with a wider tag needs an encoder
                    100 is due, so the result depends on how edges      and decoder in the one-cycle B3 loop and has not
                    fall into bundles.                                  been tried.
   R3-2   low       The stored sum read over AHB would no longer be     None needed while the format stays.                 none
                    the residual sum once saturated, and the plan's
                    widths and the bank-read description would change
                    with the format.
   =====  ========  ==================================================  ==================================================  ===========================================


4. Speed grade review
=====================

The plan of the 150 MHz speed grade was reviewed once against its
budgets, at limits and at mode changes. The grade keeps the function, the
latencies in cycles and the outline of the base, so its findings concern
the outline, the profile that decides the work, the scan enable tree and
the trim lookup.

.. table:: Speed grade review

   =====  ========  ==================================================  ==================================================  ===========================================
   Id     Severity  Failing case                                        Fix                                                 Cover
   =====  ========  ==================================================  ==================================================  ===========================================
   SG-1   high      A netlist 0.05% larger than the base's gives a      The die and core are read from the base's layout,   ``[frozen]`` outline, pins and pin order
                    different die at 62%, so the frozen outline and     and the starting utilization is recorded (62.03%).  against the base layout (run R15); the
                    pins fail. At the base's die the 62% rule allows    The floorplan check holds the grade to the base's   floorplan check's outline rule, which
                    only -1.2% to +1.3% of netlist growth.              outline in place of 62%.                            failed on a die 0.48 um narrower (run R15)
   SG-2   medium    The bank path named as the second worst came from   The grade's own profile, by sign-off and by the     run R14
                    the flow's report, while sign-off's five worst      flow's timer, decides the work.
                    paths are all the AHB register read.
   SG-3   medium    Case analysis hides the scan enable tree from the   The grade's flow lifts the case analysis for the    the flow's enable-tree slew reports at
                    flow's slew repair, while sign-off reads 1.098 ns   enable tree's slew repair and report.               placement, clock tree, global route and the
                    at the slow corner against 0.8 ns.                                                                      routed ECO stage; sign-off's electrical
                                                                                                                            check at every corner (run R15)
   SG-4   low       A fourth trim-lookup cycle fails the locked         The lookup stays at 3 cycles and closes             the locked testbench on the grade's routed
                    testbench, which checks 3 cycles.                   physically.                                         netlist (sign-off's gatesim check, run R15)
   =====  ========  ==================================================  ==================================================  ===========================================


5. Low-power revision review
============================

The plan of the 150 MHz grade's low-power revision was reviewed once at
limits, errors and mode changes and against the budgets. The revision keeps
the grade's function, period, limits and outline, so the findings concern
the size of the saving, the macros' share, the energy figures used, the
separation from the released grade and the test enable of the new gates.

.. table:: Low-power revision review

   =====  ==========  ==================================================  ==================================================  ===========================================
   Id     Severity    Failing case                                        Fix                                                 Cover
   =====  ==========  ==================================================  ==================================================  ===========================================
   LP-1   high        A gating saving of 16 to 19 mW was claimed from     Each group listed with its count and its measured   the profile run record by register group
                      groups not listed with counts; the listed counters  clock-pin power (2,048 flops, 11.2 mW at 130 MHz,   (run R21), and the power of each step's
                      and read-data registers alone, at an average        about 14.8 mW net at 150 MHz); the rest assigned    layout (run R23: the seven gated groups
                      flop's energy, save only 9 to 10 mW, so the goal's  to the clock tree's leaf buffers. The grade's own   fell from 17.92 to 0.92 mW, and the
                      cut was not shown to be reachable.                  profile found a seventh group, the lane accept      revision from 130.61 to 109.64 mW)
                                                                          counters (1,024 flops, 5.80 mW), which the same
                                                                          gate serves.
   LP-2   medium,     The grade's 130.6 mW looked like the base's flops,  The grade's own report was read by class: its       the profile run record, with
          not         tree and logic scaled by 150/130 plus the SRAMs     SRAMs draw 19.17 mW against 16.86 mW at 130 MHz,    ``macro_power_mw`` and the macros' rows
          confirmed   unscaled; if the SRAMs' power did not follow the    so they follow the clock, and the cut stays         (run R21)
                      clock, the cut needed would be larger than          15.1 mW.
                      planned.
   LP-3   medium      An energy of 25 fJ a cycle for every flop is the    Each group's measured power is used, with the       the profile run record (run R21: 5.3 to
                      average over all flops, gated ones included; a      figures for clocked and gated flops stated.         7.4 uW a flop clocked in every cycle, 0.10
                      flop clocked in every cycle costs 40 to 50 fJ, so                                                       to 0.55 uW behind a mostly shut gate)
                      estimates built on the average are low by nearly
                      half.
   LP-4   medium      A power goal added to the released grade's limits   The low-power revision has its own configuration,   ``make signoff`` signing off the released
                      would fail a clean rebuild of the released grade    locked limits, settings, patch and ``[frozen]``     grade and the low-power revision side by
                      (130.6 > 115.5), and a missed goal would reopen a   table; the released grade's files stay as they      side (run R24)
                      released revision.                                  are.
   LP-5   low         The plan had ``scan_mode`` force the clock gates    ``scan_en`` forces the gates on while shifting, as  the scan shift simulation through every
                      on in one place and ``scan_en`` in another; in a    the existing gates do, so capture tests the         chain and the four-state reset check on the
                      capture cycle (``scan_mode`` = 1, ``scan_en`` = 0)  enables.                                            revision's netlist and patched RTL (runs
                      the two rules capture differently in every gated                                                        R23, R24)
                      register.
   =====  ==========  ==================================================  ==================================================  ===========================================


6. Release 1.3 follow-up review
===============================

Release 1.3 was rebuilt from a clean clone with an empty build folder and
signed off again, and the hand-off was read as a chip team receives it.
The findings concern the one layout that the kit's full deck had not
checked, the README as it renders, figures given without their timer,
the CI time and the runs that the Liberty arc check read. None needed a
change to the RTL, a layout input or a locked limit.

.. table:: Release 1.3 follow-up review

   =====  ==========  ==================================================  ==================================================  ===========================================
   Id     Severity    Failing case                                        Fix                                                 Cover
   =====  ==========  ==================================================  ==================================================  ===========================================
   RF-1   medium      The low-power revision ships as its own GDS, yet    Target ``drc-full-grade150lp`` beside the grade's;  run R25: 862 rules, no marker, 98.5
                      the kit's full deck, extra rules included, had      run alone at eight jobs on the layout that          minutes, DEF sha256 2f176602...24577e0 in
                      never run on it.                                    rebuilds to release 1.3's DEF byte for byte.        both builds
   RF-2   low         The README's Documents table had a delimiter row    Row fixed; every Markdown table and local link of   ``make docs-check`` (CI step ``ci-docs``):
                      of three cells under a header of two, so it did     the README is checked in CI, and the check has a    its test of 8 cases with known faults, and
                      not render as a table.                              test with known faults.                             the check failing on the unfixed README
   RF-3   low         The patch header gave the response read data        Each place gives the figure of each timer by name:  ``grade150lp/rtl.patch`` header, README
                      gate's setup miss as 0.70 ns and the README and     -0.697 ns in the flow's own timer, -0.623 ns in     open items, run R23 section 2
                      run R23 as 0.62 ns, without saying that the two     the sign-off command.
                      figures come from different timers.
   RF-4   low         The README's starting-utilization row gave no       60.94% in the base's core from the revision's own   README targets table, integration notes
                      figure for the low-power revision.                  floorplan count (64.80% after placement).           section 12 (the build of run R25)
   RF-5   medium      CI with the low-power step had not been timed, so   Timed from a clean checkout with an empty HOME and  run R28: 3,003 s at 733a87b (CI's own run
                      it was not known to stay within 35 minutes.         the machine to itself: over 35 minutes, so the      3,138 s); without the two steps about 2,135
                                                                          low-power step, and by the same rule the grade's    s by its step times, not yet timed (open).
                                                                          step, left CI; make ci-grades runs both, make       R26 ran beside a sign-off run.
                                                                          signoff runs their flows and checks, and each CI
                                                                          step prints its time.
   RF-6   medium      ``make liberty-arcs`` for the base, the production  Run against the sign-off runs of one ``make         run R29: all four SIGNOFF PASS, and the arc
                      stepping and the grade read release 1.2's sign-off  signoff`` of the current main, to the end on all    check passed on each of their runs (2,747
                      runs, not those of the current main.                four revisions.                                     ports, 2 clocks, 26 untimed in both). R27
                                                                                                                              read three.
   RF-7   low         CI without the two speed-grade steps still took     None needed on the current machine: timed again     run R32: about 1,160 s, 12 steps passed, at
                      about 36 minutes by R28's step times, over the 30   from a clean clone, within the aim.                 commit c59f78e
                      minutes that CI aims at.
   =====  ==========  ==================================================  ==================================================  ===========================================


7. Release 1.3 design faults
============================

Three faults were found in release 1.3's RTL by working cases through the
specification: a bus that drives HREADY itself after a fabric reset, a
context whose trim returns to an earlier value while entries of both trims
are queued, and the core reset's stretch at 150 MHz with both crossing
delays counted. All four revisions share the RTL and were rebuilt from the
mended RTL. A reading of the specification for verification found one false
statement and six gaps, which needed no change to the design. The release
run of the mended layouts left two new findings (DF-5, DF-6), both answered
in run R33, and a later reading of the specification one more false
statement (DF-7). A one-line fault of the grid's write buffer then passed
every test in CI (DF-8); the RTL was right and is unchanged.

.. table:: Release 1.3 design faults

   =====  ==========  ==================================================  ==================================================  ===========================================
   Id     Severity    Failing case                                        Fix                                                 Cover
   =====  ==========  ==================================================  ==================================================  ===========================================
   DF-1   high        After a fabric reset an interconnect drives HREADY  Two registers without reset record a transfer       ``reset_fab`` (shared-bus HREADY, write and
                      high while no slave owns a data phase, so an        start at each edge before the first one out of      read ending at the first and second edge:
                      address phase could end at either of the two        reset, and such a transfer gets a two-cycle ERROR   fails on release 1.3's RTL), run R30
                      fab_clk edges that still held the slave in reset;   whose first cycle is the first out of reset.
                      it was answered OKAY and never made.
   DF-2   high        A record merged into an older entry of equal        A record merges only into the youngest entry of     ``queue`` (case ``order``: fails on release
                      context and trim that lay ahead of a younger entry  its context, and only at equal trim; otherwise it   1.3's RTL), regenerated cases, run R30
                      of its context, so a tag mismatch in the bank       takes a new entry or is dropped.
                      discarded the newest samples and kept older ones.
   DF-3   medium      At 150 MHz the core reset's stretch of 16 cycles    Stretch of 24 cycles; the worst case with both      written worst case against the constraints'
                      could end 6.7 ns before the stale request toggle    crossing delays is stated once in plan section 1    crossing bound, which sign-off's timing
                      was cleared at the core, since the worst case left  (margins +66.1 ns and +46.7 ns).                    holds (run R31); RTL simulation cannot show
                      out both crossing delays; the last transfer could                                                       it
                      then be taken again.
   DF-4   low         The specification placed DISCARD's count in B3 and  Interface sections 6.1, 8.2, 8.3, 9.1, 9.3 and 12   documents only
                      left open when an abandoned access can still take   state each of them once.
                      effect, the ERROR window after a core reset, OKAY
                      for an access completed before a core reset,
                      HREADYOUT outside the slave's data phases,
                      registers through a clear, and the cycle in which
                      clearing is judged.
   DF-5   medium      The low-power grade's slow hand-off view reads its  The views' parasitics are extracted as sign-off     ``make handoff-compare`` passes on all four
                      worst setup slack 11 ps above sign-off's (+0.078    extracts them (the router's extraction gave clock   revisions with no optimistic endpoint among
                      against +0.067 ns), so the 30 ps correlation        nets 8.2% more capacitance); a 5 ps margin covers   the 1,000 worst (run R33)
                      margin does not cover that revision.                the 1.6 ps by which port paths still differ.
   DF-6   low         In the low-power grade's draw the mutation check    A unit testbench of the channel registers counts    ``make unit-updates`` and
                      left bit 21 of channel 1's register read data       2^21 + 5 updates and reads UPDATES through the      ``unit-updates-mutant`` (CI step ``units``):
                      stuck at 0, since only UPDATES above 2^21 sets      register bus. The top-level testbench cannot count  pass on the base and low-power RTL, and the
                      that bit and no bench run counts so far.            that far within its run time, so sign-off's check   mutant as a patch fails the test on both
                                                                          still lists the mutant as a survivor.               (run R33)
   DF-7   low         Interface 8.3 bounded an abandoned access by the    8.3 gives the bound at the ports: a register write  documents only (worst case read from the
                      cycle in which the core takes it from the bridge,   lands within six core cycles of the assertion, and  bridge, register master and grid RTL)
                      which no port shows; counted where a write lands    a bank or grid takes the access within seven.
                      or a grid takes the access, the bound of four
                      cycles was false.
   DF-8   medium      No case made a grid write the younger of two        Case grid_buffer: eight experiments in which port   ``make bench-mutants`` (CI step
                      waiting entries first (6.3), so a write buffer      A newly reads the older entry's word, and every     ``mutants``): passes on the RTL and fails
                      that never wrote the younger entry while the older  request must reach its grid word. The sign-off      at the trim outputs and in 8 final reads
                      one waited passed every test, and its trim was      command's bench is full at 12 runs, so the case is  with that fault applied as a patch (run
                      lost.                                               a run of ``make bench`` and CI.                     R35)
   =====  ==========  ==================================================  ==================================================  ===========================================
