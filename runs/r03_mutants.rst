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
