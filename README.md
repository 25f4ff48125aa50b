# Hawkweed-ECS

Hawkweed-ECS is the edge calibration sequencer of a tester timing ASIC. Every
130 MHz cycle it returns rise and fall trims for the context of each of 8 pin
channels, takes up to 8 measured edges per channel back from the
time-to-digital converters, accumulates their residuals per context in four
accumulator banks, and writes corrected trims into eight correction grids
while the pins keep reading them. An AHB-Lite port on a 50 MHz fabric clock
sets offsets, gain and thresholds and reads the counters and memories. It is
one flat block in IHP SG13G2 with 12 two-port SRAM macros, in four
revisions: the base, a production stepping, a 150 MHz speed grade and the
grade's low-power revision.

![Routed layout of the base, release 1.4, run R30](runs/layout.png)

## Status

All four revisions are **signed off** by the sign-off command. **Release
1.4 is commit 801ffa7.** Its RTL mends three faults of release 1.3: a
transfer whose address phase ended in the fabric reset's release was
answered OKAY and never made, a record could merge ahead of a younger entry
of its context so that the bank discarded the newest samples, and at
150 MHz the core reset's stretch could end before the stale request toggle
was cleared (design review, section 7; tests and mends in run R30). All
four layouts were rebuilt from it. A clean clone of the repository built
the four layouts to the same DEFs, byte for byte, as the working folder and
ran `make signoff SIGNOFF_FLAGS="--release -j 8"`, which passed the
sign-off command's release bars and the project's own checks for every one
(run R31, 146 minutes):

    SIGNOFF PASS hawkweed_ecs: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS hawkweed_ecs_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hawkweed_ecs_150: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hawkweed_ecs_150lp: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff: all four PASS

(no lock lay beside that clone; `signoff run --only lock` passes for all
four in the project's folder). The commits after release 1.4 change
documents, the hand-off views' parasitics, tests and CI. The four layouts
rebuilt at commit 774628b equal release 1.4's byte for byte (run R33), so
the figures below, from run R31, hold for them. The own checks: scan shift through all 24
chains, the four-state reset check, the floorplan and scan check, the
router-marker and slack check, and the equivalence proof of each routed
netlist against its RTL. Release 1.3 (commit 91ec330, run R24) and the
earlier releases hold the layouts of the unmended RTL.

The grade's **low-power revision** (`signoff/hawkweed_ecs_150lp.toml`)
draws 110.45 mW on the workload at 6.667 ns, against the goal of
115.5 mW and the grade's 131.63 mW, with setup +0.067 ns and hold
+0.072 ns, in the base's outline with its pins and pin order. Its RTL
is release 1.4's RTL with clock gates on seven register groups that the
workload clocks in every cycle but rarely changes (2,944 flops, 168
gates; profile R21, attempts R23). Its two patched units, which the mends
do not touch, are proven equal to the released ones from reset (`make
lowpower-unit-equivalence`, part of its sign-off target, run R31).

- The base's placement holds the vector bus corridor to 30% cell density,
  as the grade's does, which keeps channel 7's queues beside their bank and
  passes all 147 floorplan targets (the grade 148); global routing leaves
  4 gcell edges of the base over the router's adjusted capacity, all with
  free tracks (run R30).
- The speed grade re-implements the RTL at 6.667 ns in the base's die and
  core, with its pins and pin order (profile R14, closure R15).
- The hand-off views of each revision take their parasitics from an
  extraction equal to sign-off's, and their constraints carry a 5 ps
  correlation margin on every clock uncertainty. `make handoff-compare`
  passes on all four revisions against the sign-off runs of R31: each
  worst view slack lies 4 to 6 ps under sign-off's in mode func, the
  bridge crossings of mode shift read as in sign-off, and no endpoint
  among sign-off's 1,000 worst of any mode, corner and check is
  optimistic (run R33, integration notes, section 8).
- The release runs check the kit's main DRC rules only, for run time. The
  kit's full deck, extra rules included (862 rules), ran to the end with
  no marker on all four layouts of release 1.4 (`make drc-full`, `make
  drc-full-grade150`, `make drc-full-grade150lp`, run R33). Density is not
  checked, since the block carries no fill, and the SRAM macros are the
  kit's and are not checked inside.
- `make liberty-arcs` compares every port of each model with its worst
  slack in the sign-off run's own timing (integration notes, section 8).
  On the four runs of R31, with the views of R33, it ran to the end and
  passed on every revision (2,747 ports compared, 2 clocks, 26 untimed in
  both).

`signoff/pending` is empty. RTL freeze starts from commit 4159658; the
three mends of release 1.4 are the RTL changes after it, each with its
reason in its commit message.

Still open, with their reasons:

- The block carries no metal fill. Every routing layer is under the kit's
  density minimum before fill (Metal1 30.8%, Metal2 16.1%, against 35%),
  which the chip's fill must cover (integration notes, section 9).
- A trim change by a multiple of 4 is not detected by the bank's 2-bit tag,
  so samples from before it can be combined with newer ones. Run R09 bounds
  the error (interface section 6.1), and a reviewed 3-bit format was
  rejected (design review R3-1).
- In the low-power grade's draw of run R31, the sign-off command's mutation
  check (93.33% caught, at least 85% needed) left a third survivor: bit 21
  of channel 1's register read data stuck at 0. Only UPDATES, a 32-bit
  counter, sets that bit, after 2,097,152 counted updates, which the
  top-level testbench cannot reach: in the sign-off command's Verilator
  build it runs some 18,600 core cycles a second, so 2^21 cycles would take
  about 113 s against the 40 s that all its runs together may take. A unit
  testbench of the channel registers counts 2^21 + 5 updates and reads
  UPDATES through the register bus (`make unit-updates`), and it fails on
  that mutant, applied as a patch to the base and to the low-power RTL
  (`make unit-updates-mutant`; both in CI step `units`, run R33). The
  sign-off command's check runs only the top-level testbench and still
  counts the mutant as a survivor.
- The sign-off command's bench takes at most 12 runs, and the testbench's
  12 runs fill it. The write buffer order case, in which port A's read
  makes the older of two waiting grid writes wait so that the younger is
  written first (interface section 6.3), is a thirteenth run (`grid` with
  `+cases=tests/cases_grid_buffer`). It runs in `make bench`, in `make
  bench-sim` and in CI step `mutants` (`make bench-mutants`, the
  simulator), where it passes on the RTL and fails at the trim outputs and
  in the final reads on a fault that never writes the younger entry
  (`tests/mutants/grid_writable1.patch`, run R35), but not in the sign-off
  command's bench, coverage or mutation checks, whose figures above are
  without it.
- CI's last clean-clone run took 2,543 s, over its 30-minute aim, on a
  machine that ran the same steps 1.3 to 2.7 times as long as the run
  before it (run R35).
- Two mutants survive the sign-off command's mutation check and change
  nothing at the ports: a grid's AHB wait counter without reset, proven
  equivalent for its grid, and channel 6's fall trim delay line without
  reset, which the equivalence checker leaves undecided (run R03, where
  they are numbered 94 and 7; in run R31's draw 94 and 8).
- Global routing leaves gcell edges over the router's adjusted capacity:
  4 in the base, 27 in the grade and 22 in the low-power grade (run R30).
  All have free tracks, and detailed routing is clean.
- The released RTL against the low-power revision's whole netlist was
  undecided by the equivalence checker on release 1.3 (`make
  lowpower-rtl-equivalence`, three tries, exit 2, run R23), and again on
  release 1.4's, where it used up its 30-minute budget (exit 2, 1,793 s,
  run R33). The patch changes two units, and each
  patched unit is proven equal to the released one from its reset on
  (`make lowpower-unit-equivalence`, with a reset release taken as settled
  at the clock edge, which sign-off's recovery and removal checks cover);
  with the proof of the netlist against the patched RTL, the two RTLs are
  so shown equal unit by unit, not in one proof of the top.
- The low-power revision leaves the grid's response read data ungated: its
  only exact enable compares the macro's port B output, which comes 5.5 ns
  after the clock at the slow corner, and such a gate missed setup by
  0.62 ns in the sign-off command (-0.623 ns; -0.697 ns in the flow's own
  timer, run R23, attempt 1). Its clock tree and settings are the grade's,
  since gating alone met the goal.
- A net that the production ECO splits makes its near loads faster, which
  the ECO's restore rule does not see. On release 1.4's stepping (`make
  eco-hold-table` against run R31's sign-off of the stepping, run R33) the
  largest loss is 157 ps, to +0.147 ns, and no endpoint that lost slack
  ends under the base's worst hold of +0.055 ns at the same 60 ps of
  uncertainty (the lowest, +0.073 ns).

## Targets and results

The table gives each target of the specification against the measured
result of each revision, from the sign-off command of the release run R31
(commit 801ffa7) at the slow corner with 5% OCV, hold also at the fast
corner; the port figures are each interface's worst setup slack in that
run's timing, port by port (integration notes, section 4).

| Target | Limit | Base | Production | Grade (150 MHz) | Low-power grade |
|---|---|---|---|---|---|
| core clock | 130 MHz (7.692 ns); grade and low-power grade 150 MHz (6.667 ns); setup uncertainty 0.25 ns | setup slack +0.302 ns | +0.351 ns | +0.348 ns | +0.067 ns |
| fabric clock | 50 MHz, uncertainty 0.6 ns | included above | included above | included above | included above |
| scan shift | 25 MHz, chains of at most 1,000 | 23 x 849 on core_clk, 1 x 79 on fab_clk; shift simulation passes | same chains; passes | same chains; passes | same chains; passes |
| hold | base 40 ps, the others 60 ps uncertainty | +0.075 ns | +0.055 ns | +0.075 ns | +0.072 ns |
| port budgets | 3.5 / 3.8 / 3.1 / 9 ns | met, worst +0.420 ns (trims) | met, worst +0.421 ns (trims) | met, worst +0.691 ns (trims) | met, worst +0.550 ns (trims) |
| max transition | base 1.2 ns, the others 0.8 ns | met (worst 1.104 ns) | met (0.670 ns) | met (0.620 ns) | met (0.640 ns) |
| ECO change | at most 3% of cells, hold buffers under 2% of area, a few rows | n/a | 0.207%, none added (base's 0.288%), 14.82 um | n/a | n/a |
| outline | about 2:1, within 7 mm2, die at most 5,250,000 um2 | 3,209.3 x 1,617.8 um, 5.19 mm2 | same (frozen check) | same, pins and pin order too (frozen check) | same, pins and pin order too (frozen check) |
| starting utilization | 62%; grade: the base's core | 61.97% at the floorplan | n/a | 62.04% in the base's core | 60.95% in the base's core (64.81% after placement) |
| pins and layers | south, north, west sides; signals Metal1 to TopMetal1 | floorplan check passes, sign-off routing layers met | same | same | same |
| static IR drop | 3% per rail | 0.30% (3.7 mV) | 0.30% (3.7 mV) | 0.38% (4.5 mV) | 0.35% (4.2 mV) |
| trim latency | at most 4 cycles | 3 cycles | 3 cycles | 3 cycles | 3 cycles |
| vector bus latency | 2 cycles | 2 cycles | 2 cycles | 2 cycles | 2 cycles |
| throughput | 8 edges per channel-cycle, 4 updates per cycle | 8.000 and 4.000 | same | same | same |
| size | about 95,000 cells, 12 SRAMs | 96,635 synthesized cells, 12 macros | same netlist plus 187 cells | 96,953 synthesized cells, 12 macros | 90,120 synthesized cells (no hold multiplexers on 2,944 gated flops), 12 macros |
| DRC, LVS | clean | clean (kit's main rules; full deck, run R33) | clean (same) | clean (same) | clean (same) |
| equivalence | to the RTL | checker: full proof; sign-off `rtl`: all but 76 of 62,180 points proved | checker: full proof; sign-off `rtl`: all but 76 of 62,180 points proved | checker: full proof; sign-off `rtl`: all but 72 of 62,180 points proved | checker: full proof against the patched RTL; sign-off `rtl`: all but 73 of 62,180 points proved |
| power (workload) | low-power grade at most 115.5 mW; others none | 115.49 mW | 115.47 mW | 131.63 mW | 110.45 mW, goal at most 115.5 mW |

Equivalence rests on two checks. The equivalence checker proves the
routed netlist equal to a reference that synthesis' reader writes from the
RTL: every output and macro input, with registers not paired one to one,
`scan_en` and `scan_mode` at 0 and no check of clock glitches, a full proof
whose certificate its checker accepts (tools/README.rst, section 4). The
sign-off command's `rtl` check reads the RTL on its own and pairs
registers. It proves all but the points in the table, which are the
trim calculation's `s1_dividend` and `s1_negative` bits in every bank and
`part_sum_q` bits of one channel's reduction (four in the base and the
production stepping, one in the low-power grade), and those rest on its 64
random runs of 20,000 cycles, not on a proof.

## Use

The test command, which CI runs from a clean checkout, is

    make ci

It runs the README's Markdown table and link check, the reference model's checks, the sign-off command's lock, design,
bench, coverage and mutation checks, the unit test of the channel
registers' UPDATES count past 2^21 with its mutant, the top-level bench's
write buffer order run on the RTL and on a one-line fault of the grid's
write buffer, which it must show at the ports, the flow at full size
through routing,
the layout checks, the early sign-off check of the placed layout, the
floorplan and scan check, the equivalence proof of the last netlist, the
production ECO with its change report, the report's own test, its router
markers and slack and its netlist's equivalence proof, the density
script's test, and the tests of the hand-off comparison and of the
Liberty arc check; each step prints its wall time. The 150 MHz grade's
and its low-power revision's flows are not in CI: with them, CI took
3,003 s (50 minutes) from a clean checkout of commit 733a87b with an empty
HOME and the machine to itself (run R28), over the 35 minutes that allow
them in it. `make ci-grades` runs their flows through routing with their
router markers and slack, and `make signoff` alone runs them in every
sign-off. Without them, CI took about 1,160 s (19 minutes, 12 steps
passed) from a clean clone of commit c59f78e with an empty HOME and the
machine otherwise idle (run R32), within its 30-minute aim, and 1,109 s
(13 steps passed, the unit test step added) from a clean clone of commit
a2cd569 with the kit's full DRC deck running beside it (run R34). From a
clean clone of commit 2f5d503, with the step `mutants` added (2 s), all 14
steps passed in 2,543 s (42 minutes) on a machine on which every other
step ran 1.3 to 2.7 times as long as in R34, over the 30-minute aim (run
R35).
`make signoff` rebuilds the base, the production
stepping, the grade and its low-power revision and runs the whole sign-off
and the project's own checks on each (`SIGNOFF_FLAGS=--record` or
`--release` passes to every sign-off run). `make handoff` writes the hand-off views of all four to
`build/handoff/`, and `make handoff-compare`, after `make signoff`, reads
them back endpoint by endpoint against the sign-off runs. Other targets: `make bench` (testbench in Verilator),
`make bench-mutants` (CI step `mutants`), `make bench-mutants-selftest`,
`make bench-sim` (the simulator), `make xcheck`, `make scan-sim`,
`make equivalence`, `make synth`, `make place`, `make route`, `make final`,
`make production`, `make grade`, `make grade-profile`, `make clock-report`,
`make liberty-arcs`, `make metal-density`, `make drc-full`,
`make drc-full-grade150`, `make drc-full-grade150lp`, `make docs-check`,
`make ci-grades`,
`make lowpower`, `make signoff-lowpower`,
`make lowpower-power`, `make lowpower-rtl-equivalence`,
`make grade-power-profile`, `make liberty-arcs-test`,
`make eco-hold-table`, `make layout-study`.

Required tools: the `signoff` command, which is the project's sign-off and
is configured in `signoff/`, Verilator 5, Python 3.11, KLayout's Python
module, OpenROAD, the IHP SG13G2 kit in `$PDK_ROOT` and the OpenROAD flow
platform in `$FLOW_HOME`. The synthesis, layout, simulation and equivalence
tools, their versions and the step each runs are listed in
[tools/README.rst](tools/README.rst).

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, registers and behaviour, the specification |
| [doc/plan.rst](doc/plan.rst) | structure, floorplan, clocking and budgets |
| [doc/integration.rst](doc/integration.rst) | integration notes for the chip team, all four revisions |
| [doc/design_review.rst](doc/design_review.rst) | review findings and their cover |
| [runs/](runs/) | run table and records |
| [signoff/pending](signoff/pending) | open sign-off items with their figures |
