.. ===========================================================================
.. r35_write_buffer_order.rst   write buffer order case and its fault
.. ===========================================================================

=============================================
R35 Write buffer order: a case and its fault
=============================================

Run
===

A one-line fault of the grid's write buffer passed every test in CI at
commit 03fc9e1: line 74 of ``rtl/ecs_grid.sv`` with ``&&`` for ``||``, so
that entry 1 is writable only when port A repeats its read
(``tests/mutants/grid_writable1.patch``). Entry 1 is written only when entry
0 cannot be, that is when port A newly reads entry 0's word, and then
``read_repeats`` is 0, so with the fault entry 1 is never written: the
write buffer writes nothing in that cycle and drops entry 1 in the next,
and its trim never reaches the grid. The RTL is right and unchanged. This
run adds the case that shows the fault at the ports (commits 836d55b and
aecd049) and records its runs, made in the working folder on 2026-12-26.

1. The gap
==========

The reference model counts the cycles in which a grid writes the younger
of its two waiting entries first (event ``grid.younger_first``).
``python3 model/gen_cases.py --events`` listed the event in none of the 12
cases (step, step_group, grid, queue, queue_slots, order, bank, sat,
sat_lanes, workload, random_a, random_b), while ``grid.wait_older``, the
older entry written while the younger waits, came up in six.

2. The case
===========

Case grid_buffer (108 cycles; its folder's README gives the eight
experiments) is written by ``model/gen_cases.py`` into
``tests/cases_grid_buffer`` and replayed by the bench's ``grid`` run with
``+cases=tests/cases_grid_buffer``, so the locked testbench and main case
folder are unchanged (``signoff lock``: LOCK PASS, 0 of 55 locked files
changed). Its model events:

.. code-block:: text

   grid.younger_first     8
   grid.defer            16
   grid.substitute        3
   grid.buffer_merge      1
   grid.buffer_two       17
   grid.write            25
   bank.trigger          26

Regenerating every case left the 12 main cases byte-equal to their
committed files. With the same fault written into a copy of the model (the
younger entry chosen only when port A repeats its read), the generator
stopped on the model's own check (``grid 3: write buffer overflow``),
while the main grid case was written unchanged.

3. Runs on the RTL
==================

``make bench`` (Verilator): all 13 runs passed, grid_buffer in 0.64 s::

    grid        BENCH PASS   1.13 s
    grid_buffer BENCH PASS   0.64 s

``make bench-sim BENCH_RUNS="grid grid_buffer"`` (the simulator): both
passed (1.50 s and 0.45 s).

4. Runs on the fault
====================

``make bench-mutants`` (the simulator) first ran grid_buffer on the RTL
(BENCH PASS, 11,378 checks), then on the patched copy, where the RTL's
own assertion ("full write buffer writes no entry") reported 8 times and
the run went on. The bench's comparisons failed on 9 cycles of the trim
outputs and 8 final reads, one per experiment, and the run ended BENCH
FAIL:

.. code-block:: text

   FAIL  5130.564 ns cycle 667: line 40: ch6 fall 80 expected 88
   FAIL  5176.716 ns cycle 673: line 46: ch0 rise 80 expected 7b ch2 fall 80 expected 86 ch4 rise 80 expected 79
   FAIL  5545.932 ns cycle 721: line 94: ch1 rise 80 expected 77 ch3 fall 80 expected 8a ch5 rise 80 expected 75 ch7 fall 80 expected 8c
   FAIL 57644.300 ns cycle 7494: final read 247 at 8088: expected 0000807b, read 00008080
   FAIL 64024.300 ns cycle 8323: final read 276 at 98b0: expected 0000887a, read 0000807a
   bench-mutants: run grid_buffer passes on the RTL; grid_writable1 caught (17 port or final-read differences, 8 assertion reports)

The whole target took 1.6 s. The same bench built by Verilator on the
patched copy (3.8 to 5 minutes for each build at 3 or 4 jobs, several
builds side by side) stopped with ``$stop`` at the first assertion report,
at 5,057 ns; with ``+verilator+error+limit+100000`` it gave the same 17
differences (11,378 checks) and BENCH FAIL.

``make bench-mutants-selftest`` ran the target on
``tests/mutants/comment_only.patch``, which changes a comment line only:
the target failed with "comment_only: NOT caught by run grid_buffer", and
the self-test passed.

5. Sign-off's bench
===================

With the case as a thirteenth plusargs entry of ``design.json``,
``signoff run --only lock,design,bench,coverage,mutants`` failed its
design check: "bench/runs: 13 runs (at most 12)". The sign-off command's
bench keeps the testbench's 12 runs, so its bench, coverage and mutation
figures are without the case, and the case runs in ``make bench``,
``make bench-sim`` and CI step ``mutants``, which runs ``make
bench-mutants``.

6. CI from a clean clone
========================

A clean clone of commit 2f5d503, with an empty build folder, ran
``.ci/run`` with an empty HOME from 08:32 to 09:14 UTC on 2026-12-26, with
nothing else running. All 14 steps passed in 2,543 s, over the 30 minutes
that CI aims at. The new step took 2 s; every other step ran 1.3 to 2.7
times as long as in run R34 on this session's machine (15 threads, Intel
Xeon at 2.00 GHz), and the flow built the same base DEF as release 1.4
(SHA-256 beginning 8501fd9ad9fecb05).

.. table:: Step times against run R34

   ================  ======  ======
   Step              R34     R35
   ================  ======  ======
   ci-docs           1 s     2 s
   ci-model          0 s     1 s
   ci-function       258 s   333 s
   ci-units          1 s     2 s
   ci-mutants        n/a     2 s
   ci-flow           167 s   397 s
   ci-routed         1 s     6 s
   ci-layout         456 s   1,247 s
   ci-early          98 s    237 s
   ci-floorplan      7 s     19 s
   ci-equivalence    21 s    41 s
   ci-production     96 s    249 s
   ci-density        2 s     4 s
   ci-handoff        1 s     3 s
   ================  ======  ======
