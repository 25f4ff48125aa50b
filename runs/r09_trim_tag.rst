.. ===========================================================================
.. r09_trim_tag.rst   triggers that the 2-bit trim tag lets mix
.. ===========================================================================

=====================================
R09 Trim tag and mixed-trim triggers
=====================================

A bank half tags its samples with bits [1:0] of their applied trim, so a
trim change by a multiple of 4 goes unseen and older samples enter the next
trigger as if taken under the newer trim (Hawkweed-ECS interface, section
6.1). This run measures how often that happens in closed-loop operation, how
far the written trim then lands, and whether the loop settles where it would
with a full tag.

1. Method
=========

``python3 model/tag_study.py`` drives the reference model on all 8 channels,
each with 3 contexts in runs of 1 to 4 cycles and each lane valid with
probability 0.5 and a random polarity, for 4,000 cycles after the clear. Each
(channel, context, polarity) is a loop with its own pin delay in +-20 ps. The
pin side is kept simple: an edge lands at delay + (trim - 0x80) ps plus
uniform noise, so GAIN 64 corrects an error in one update. The "h" cases add
1 ps with probability 0.5, which puts the true delay between two codes. Step
cases move every delay by the step each 500 cycles, alternately down and up,
which is 7 steps on 48 loops.

The bank's own update runs unchanged. A wrapper keeps the full trim of every
sample group in each half, checks it against the stored count and sum, and
for every trigger computes the value that the same samples would give had
all been taken under the record's trim (older residuals shifted by their
trim difference). The full-tag run uses the same wrapper to give stored
samples of another 8-bit trim a wrong tag, so the bank discards them. Both
runs see the same random draws. The first 500 cycles, where the loops leave
the clear value 0x80, are reported apart as acquisition. The whole study
takes 44 s.

2. Results
==========

The table gives, after acquisition, the triggers of the 2-bit run, those
that combined samples of two trims, how many of these landed more than one
code from the unmixed value, and the largest distance. "Off trim" is the
largest distance from the correct trim (0x80 - delay) of a mixed trigger,
and of an unmixed one in the cases without steps. The last two columns
compare the trims at the end of each period with the full-tag run.

.. table:: Mixed triggers with the 2-bit tag

   ===============  ====  =====  ====  ========  =====  =======  =====  ========  =========  ============
   Case             GAIN  Noise  Step  Triggers  Mixed  >1 code  Worst  Off trim  Ends diff  End error
                          (ps)                                          mixed/    of 336     2-bit/full
                                                                        unmixed
   ===============  ====  =====  ====  ========  =====  =======  =====  ========  =========  ============
   settled n1       64    1      0     8,695     0      0        0      0/1       0          1/1
   settled n2       64    2      0     8,218     0      0        0      0/2       0          1/1
   settled n4       64    4      0     7,964     6      2        2      2/3       2          3/3
   edge n4          64    4+h    0     7,857     4      1        2      2/3       3          3/3
   settled n4 g32   32    4      0     8,255     0      0        0      0/2       0          2/2
   settled n2 g96   96    2      0     7,956     10     7        4      4/3       8          2/2
   settled n4 g96   96    4      0     7,871     156    83       5      5/6       77         4/4
   edge n4 g96      96    4+h    0     7,801     190    120      6      6/6       70         4/5
   settled n1 g128  128   1      0     7,884     420    357      77     50/39     319        37/34
   step 4           64    0      4     8,608     85     35       3      3         0          0/0
   step 4 n2        64    2      4     8,221     67     27       3      3         2          1/1
   step 4 dense     64    0      4     12,672    32     2        2      2         0          0/0
   step 8           64    0      8     8,657     107    57       5      5         0          0/0
   step 8 n2        64    2      8     8,211     82     46       6      6         0          1/1
   step 8 g32       32    0      8     8,482     85     0        1      2         0          1/1
   step 4 g96       96    0      4     8,556     36     20       3      3         0          0/0
   ===============  ====  =====  ====  ========  =====  =======  =====  ========  =========  ============

The "step 4 dense" case has every lane valid and one context per cycle.
Below GAIN 128 every mixed trigger followed a change of 4 or 8 codes and
held 1 to 7 older samples. No trigger in any case, acquisition included,
lay beyond ``ceil(g*|D| / (64*n_t))``. Some lines of the report:

.. code-block:: text

   settled n4       deviation -1:2 +1:2 +2:2
   step 4           deviation -3:3 -2:13 -1:20 +0:4 +1:26 +2:16 +3:3
   step 8           deviation -5:1 -4:3 -3:5 -2:11 -1:19 +0:6 +1:25 +2:13 +3:18 +4:3 +5:3
   settled n1       acquisition: 6 mixed, worst 13
   updates beyond ceil(g*|D|/(64*n)): 0

During acquisition the first update moves a loop by up to 20 codes, and
such changes then mix with a worst distance of 13 codes at GAIN 64.

GAIN 128 is the limit of stability of a loop that corrects in one update,
because each update then overshoots by as much as it corrects. Its loops
wander by 30 codes or more with either tag, so the case is shown for
completeness only.

With the same cases, a wider tag was emulated in the wrapper
(``--bits 3`` and ``--bits 4``, 42 s each).

.. table:: Mixed triggers after acquisition by tag width

   ===============  =====  =====  =====
   Case             2-bit  3-bit  4-bit
   ===============  =====  =====  =====
   settled n4       6      0      0
   settled n4 g96   156    0      0
   edge n4 g96      190    0      0
   step 4           85     0      0
   step 8           107    80     0
   step 8 n2        82     51     0
   settled n1 g128  420    156    61
   ===============  =====  =====  =====

All other cases show no mixed trigger with 3 or 4 bits.

3. Conclusion
=============

At GAIN 64 and residual noise up to +-2 ps no trigger mixes trims once the
loops have settled. With +-4 ps noise about one trigger in 1,300 mixes, and
two of the six landed 2 codes from the unmixed value, though no farther from
the correct trim than noise alone takes an unmixed trigger (3 codes). At
GAIN 96 mixing is frequent (2% of triggers at +-4 ps) and lands up to 5 to 6
codes off. After a delay step of 4 about one step in four leaves a mixed
trigger up to 3 codes off, and after a step of 8 up to 6. In the noise-free
step cases the loops end on exactly the trims of the full-tag run. With
noise the two runs take different noise paths once one trigger differs, and
below GAIN 128 their largest end errors agree within one code.

A mixed trigger can therefore land more than one code from the unmixed
value in steady operation, at GAIN 64 with +-4 ps noise and at GAIN 96 with
+-2 ps. The bound ``ceil(g*|D| / (64*n_t))`` holds in every case and is stated
in the interface specification, section 6.1. At GAIN 96 or less a 3-bit
tag removes every mixed trigger seen after acquisition except those after
steps of 8, and a 4-bit tag removes those as well. A 3-bit tag with a
saturated 10-bit sum was reviewed from the requirements and the plan alone
and rejected (design review, third table, R3-1), because it still misses
changes by 8 and its saturation makes a trigger depend on bundling. The word
format is therefore not changed, and the known error stays within the stated
bound.

The model check ``test_mixed_trims_stay_within_bound`` runs a short
closed loop with steps of 4 (1,200 cycles, 0.4 s) and requires at least 10
mixed triggers, each within the bound. With the bound lowered by one code,
20 of its 33 mixed triggers exceed it and the check fails. Without the steps
only 5 mixed triggers occur and the check fails on their number.

4. Not covered
==============

- Pins whose edge moves other than 1 ps per trim code. D scales with the
  pin's sensitivity.
- Trim changes by AHB grid writes, which mix in the same way.
- Residual saturation and rejection. THRESH and OFFSET keep their reset
  values, and no residual comes near 128 ps.
- Other traffic: more contexts per channel, longer runs, idle channels.
- The RTL. The figures are the reference model's, and the bench's ``bank``
  case checks the tag rule against it.
