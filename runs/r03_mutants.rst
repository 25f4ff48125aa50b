.. ===========================================================================
.. r03_mutants.rst    mutation check and its survivors
.. ===========================================================================

================================
R03 Mutation check and survivors
================================

The first mutation check of the sign-off command (commit 949e4d2, seed 0)
passed its bars with 26 of 30 mutants caught over all modules and 17 of 20
in control logic, and coverage passed with all runs together. Seven mutants
survived. Mutants are drawn per instance, so each survivor named one lane,
queue slot or channel that no run had driven to the point where the mutant
shows.

.. table:: Survivors and the tests added (commit d232b8b)

   ========  ==========================================  ==========================================
   Survivor  Mutant                                      Test added
   ========  ==========================================  ==========================================
   23        youngest flag of channel 1's fall queue     case queue_slots: an older entry with
             kept on an append of the same key           room and a younger one of the same key,
                                                         on every slot of every queue
   24        sign of channel 5 lane 1 stuck in the       case sat_lanes: every lane of every
             saturation                                  channel saturates both ways
   32        grid substitution flag of channel 5 always  grid case: word 0 away from 0x8080
             on
   95        any write of channel 6 clears one ACCEPT    ahb run: GAIN, THRESH and OFFSET rewritten
                                                         with every counter non-zero
   99        count cap of slot 7 of channel 6's fall     case queue_slots
             queue always met
   ========  ==========================================  ==========================================

Each new test was seen to fail with its mutant applied by hand to a copy of
the RTL. The next check (same seed) caught 29 of 30 and 19 of 20. The bench
now takes 20 s.

Two survivors change nothing at the ports. Survivor 7 leaves channel 6's
fall trim delay line without reset, but the line is refilled by the 512
clearing cycles that follow every reset before any valid context reaches it.
Survivor 94 leaves a grid's AHB wait counter without reset, but the counter
loads zero on the two edges of the reset synchronizer that precede the end
of reset.

Proofs of survivors 7 and 94
============================

Each survivor is written as a patch in ``tests/mutants/`` that changes its
one instance only, and ``make -f tools/mutant_equiv.mk mutant-proofs`` runs
the proofs with the tools listed in the tool notes. The target fails unless every proof ends in PASS.

The equivalence checker was tried first on the whole top, the RTL against
each patched RTL, after one tick of both resets and with every input free
afterwards. Both runs ended undecided (exit status 2), because the search for
a relation between the registers used up its time budget at 675 s. The
checker's lines are kept with the tool notes.

The proofs below were therefore run with the open formal tools (PDR on a
miter, with clock and resets modelled edge by edge, so an asynchronous reset
may rise or fall between any two clock edges). The power-up state is free
and the reset is asserted before the first clock edge. The real reset
synchronizer drives the modules, so later resets of any length are covered.

.. table:: Proofs of the survivors

   ========  ======================================  ===========  =========
   Survivor  Miter                                   Result       Time
   ========  ======================================  ===========  =========
   94        grid of the RTL and of the mutant,      PASS         6 to 13 s
             with the reset synchronizer and the
             clear sequencer
   7         delay line of the RTL and of the        undecided    600 s
             mutant, lanes, reduction and a fall
             queue behind each line
   ========  ======================================  ===========  =========

Survivor 94 is proven for the grid. Its AHB response and update outputs are
equal in every cycle, and ``starved`` is equal in every cycle in which the
core is out of reset. The grid's macro is a black box, so the proof takes
no read data from it. While the reset is asserted, the original counter is
cleared at once and the mutant's counter at the next edge, and the miter
fails in that case when ``starved`` is compared in reset too (seen once).
The step from the grid to the top is not proven. In reset ``starved`` reaches
only bank 0's pop control, whose queues are held empty by the reset, so no
pop and no macro access can follow from it.

Survivor 7 stays open. The miter takes only the first 16 cycles of the clear
after each reset as an assumption (the clear lasts 512), which keeps the
clear counter out of the state. The proof engine reached frame 76 of the
edge-by-edge model (38 clock cycles) without a counterexample and without an
invariant, so the result is bounded and not a proof. No input sequence that
changes a port was found, so no test was added to the testbench.
