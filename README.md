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
1.3 is commit 91ec330.** A clean clone of the repository built the four
layouts and ran `make signoff SIGNOFF_FLAGS="--release -j 8"`, which
passed the sign-off command's release bars and the project's own checks
for every one (run R24, 135 minutes):

    SIGNOFF PASS hawkweed_ecs: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS hawkweed_ecs_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hawkweed_ecs_150: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS hawkweed_ecs_150lp: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff: all four PASS

(no lock lay beside that clone; `signoff run --only lock` passes for all
four in the project's folder). The own checks: scan shift through all 24
chains, the four-state reset check, the floorplan and scan check, the
router-marker and slack check, and the equivalence proof of each routed
netlist against its RTL. Releases 1.2 (commit a3d171a, run R20) and 1.1
(commit 80d87be, run R18) hold the same base, production and grade
layouts.

The grade's **low-power revision** (`signoff/hawkweed_ecs_150lp.toml`)
draws 109.64 mW on the workload at 6.667 ns, against the goal of
115.5 mW and the grade's 130.61 mW, with setup +0.193 ns and hold
+0.086 ns, in the base's outline with its pins and pin order. Its RTL is
the released RTL with clock gates on seven register groups that the
workload clocks in every cycle but rarely changes (2,944 flops, 168
gates; profile R21, attempts and sign-off R23). Its two patched units are
proven equal to the released ones from reset (`make
lowpower-unit-equivalence`, run R23, added to its sign-off target after
the release commit).

- At the commits of this work the base rebuilds to the same DEF and
  netlist, byte for byte, as in releases 1.1 and 1.2, and the production
  stepping and the grade to the same DEFs as in release 1.2.
- The speed grade re-implements the frozen RTL at 6.667 ns in the base's
  die and core, with its pins and pin order (profile R14, closure R15).
  Its placement holds the bus corridor to 30% cell density, which keeps
  channel 7's queues beside their bank and passes all 148 floorplan
  targets (run R19).
- The kit's full DRC deck ran on the production stepping alone (run R22)
  and on the low-power revision alone, on release 1.3's layout (run R25):
  no marker, so it has now run to the end with no marker on all four
  revisions' layouts.
- `make liberty-arcs` compares every port of each model with its worst
  slack in the sign-off run's own timing and runs to the end on all four
  revisions (integration notes, section 8). On the four runs of one
  `make signoff` of commit 733a87b (run R29: SIGNOFF PASS for all four,
  with release 1.3's figures) it ran to the end on every revision, with
  the figures of the earlier runs.

`signoff/pending` is empty. RTL freeze starts from commit 4159658.

Still open, with their reasons:

- The block carries no metal fill. Every routing layer is under the kit's
  density minimum before fill (Metal1 30.9%, Metal2 15.5%, against 35%),
  which the chip's fill must cover (integration notes, section 9).
- The release runs check the kit's main DRC rules only. The kit's full
  deck, extra rules included (862 rules), ran to the end outside them: on
  the base and the grade of release 1.2 (run R20, `make drc-full-base`,
  `make drc-full-grade150`), on the production stepping, whose layout is
  release 1.2's (run R22, `make drc-full-production DRC_FULL_JOBS=8`,
  alone on the machine, 56 minutes), and on the low-power revision, whose
  layout is release 1.3's (run R25, `make drc-full-grade150lp
  DRC_FULL_JOBS=8`, alone, 98.5 minutes): no marker on any of the four.
  Density is not checked, since the block carries no fill (above), and
  the SRAM macros are the kit's and are not checked inside.
- A trim change by a multiple of 4 is not detected by the bank's 2-bit tag,
  so samples from before it can be combined with newer ones. Run R09 bounds
  the error (interface section 6.1), and a reviewed 3-bit format was
  rejected (design review R3-1).
- Mutant 94 is proven equivalent for its grid; mutant 7 stays undecided by
  the equivalence checker (run R03).
- In the base and the production stepping, channel 7's queues are placed
  partly in the vector-bus corridor, about 600 um from bank 3, and global
  routing leaves 19 gcell edges one or two tracks over the router's
  adjusted capacity, 6 of them among those queues (run R07). Free tracks
  remain and detailed routing is clean. The grade's held corridor (run
  R19) cures this, but the two revisions are released and keep their
  layouts.
- The hand-off views and sign-off extract with different engines. With the
  via resistance fixed and a 30 ps margin on every clock uncertainty of the
  hand-off constraints, every view of all four revisions is pessimistic
  at its worst path (`make handoff-compare`, runs R20 and R23), but among
  sign-off's 1,000 worst endpoints, 47 to 94 of each revision stay
  optimistic at the slow corner in setup by up to 24 ps, and 1 to 24 in
  hold by up to 48 ps, all with more slack than the worst (integration
  notes, section 8).
- The released RTL against the low-power revision's whole netlist is
  undecided by the equivalence checker (`make lowpower-rtl-equivalence`,
  three tries, exit 2, run R23). The patch changes two units, and each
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
- CI aims at 30 minutes. With the two speed-grade flow steps it took
  3,003 s with the machine to itself (run R28), so they left CI; without
  them it is estimated at 2,135 s from R28's step times, of which the
  sign-off command's routing check of the base takes 872 s.
- A net that the production ECO splits makes its near loads faster, which
  the ECO's restore rule does not see. The lowest such endpoint lost 165 ps
  and ends at +0.090 ns, 29 ps above the input's worst, and the hold
  comparison of run R16 checks every such endpoint.

## Targets and results

The table gives each target of the specification against the measured
result of each revision, from the sign-off command of the release run R24
(commit 91ec330) at the slow corner with 5% OCV, hold also at the fast
corner. The base, production and grade figures are those of releases 1.1
and 1.2 (runs R18 and R20).

| Target | Limit | Base | Production | Grade (150 MHz) | Low-power grade |
|---|---|---|---|---|---|
| core clock | 130 MHz (7.692 ns); grade and low-power grade 150 MHz (6.667 ns); setup uncertainty 0.25 ns | setup slack +0.547 ns | +0.567 ns | +0.242 ns | +0.193 ns |
| fabric clock | 50 MHz, uncertainty 0.6 ns | included above | included above | included above | included above |
| scan shift | 25 MHz, chains of at most 1,000 | 23 x 849 on core_clk, 1 x 76 on fab_clk; shift simulation passes | same chains; passes | same chains; passes | same chains; passes |
| hold | base 40 ps, the others 60 ps uncertainty | +0.081 ns | +0.061 ns | +0.088 ns | +0.086 ns |
| port budgets | 3.5 / 3.8 / 3.1 / 9 ns | met, worst +1.408 ns (trims) | met, worst +1.661 ns (trims) | met, worst +0.542 ns (trims) | met, worst +0.544 ns (trims) |
| max transition | base 1.2 ns, the others 0.8 ns | met | met | met | met |
| ECO change | at most 3% of cells, hold buffers under 2% of area, a few rows | n/a | 0.267%, none added (base's 0.772%), 14.88 um | n/a | n/a |
| outline | about 2:1, within 7 mm2, die at most 5,250,000 um2 | 3,208.8 x 1,617.8 um, 5.19 mm2 | same (frozen check) | same, pins and pin order too (frozen check) | same, pins and pin order too (frozen check) |
| starting utilization | 62%; grade: the base's core | 61.98% placed | n/a | 62.03% in the base's core | 60.94% in the base's core (64.80% after placement; run R25) |
| pins and layers | south, north, west sides; signals Metal1 to TopMetal1 | floorplan check passes, sign-off routing layers met | same | same | same |
| static IR drop | 3% per rail | 0.44% (5.2 mV) | 0.43% (5.2 mV) | 0.43% (5.1 mV) | 0.37% (4.4 mV) |
| trim latency | at most 4 cycles | 3 cycles | 3 cycles | 3 cycles | 3 cycles |
| vector bus latency | 2 cycles | 2 cycles | 2 cycles | 2 cycles | 2 cycles |
| throughput | 8 edges per channel-cycle, 4 updates per cycle | 8.000 and 4.000 | same | same | same |
| size | about 95,000 cells, 12 SRAMs | 96,495 synthesized cells, 12 macros | same netlist plus 241 cells | 96,959 synthesized cells, 12 macros | 90,095 synthesized cells (no hold multiplexers on 2,944 gated flops), 12 macros |
| DRC, LVS | clean | clean (kit's full deck, extra rules too) | clean (kit's full deck, extra rules too, run R22) | clean (kit's full deck, extra rules too) | clean (kit's full deck, extra rules too, run R25) |
| equivalence | to the RTL | checker: full proof; sign-off `rtl`: all but 75 of 62,171 points proved | checker: full proof; sign-off `rtl`: all but 75 of 62,171 points proved | checker: full proof; sign-off `rtl`: all but 72 of 62,171 points proved | checker: full proof against the patched RTL; sign-off `rtl`: all but 75 of 62,171 points proved |
| power (workload) | low-power grade at most 115.5 mW; others none | 115.47 mW | 115.46 mW | 130.61 mW | 109.64 mW, goal at most 115.5 mW |

Equivalence rests on two checks. The equivalence checker proves the
routed netlist equal to a reference that synthesis' reader writes from the
RTL: every output and macro input, with registers not paired one to one,
`scan_en` and `scan_mode` at 0 and no check of clock glitches, a full proof
whose certificate its checker accepts (tools/README.rst, section 4). The
sign-off command's `rtl` check reads the RTL on its own and pairs
registers. It proves all but the points in the table, which are the
trim calculation's `s1_dividend` and `s1_negative` bits in every bank and
three `part_sum_q` bits of channel 4, and those rest on its 64 random runs
of 20,000 cycles, not on a proof.

## Use

The test command, which CI runs from a clean checkout, is

    make ci

It runs the README's Markdown table and link check, the reference model's checks, the sign-off command's lock, design,
bench, coverage and mutation checks, the flow at full size through routing,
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
sign-off. By R28's step times, CI without them takes about 2,135 s
(35.6 minutes).
`make signoff` rebuilds the base, the production
stepping, the grade and its low-power revision and runs the whole sign-off
and the project's own checks on each (`SIGNOFF_FLAGS=--record` or
`--release` passes to every sign-off run). `make handoff` writes the hand-off views of all four to
`build/handoff/`, and `make handoff-compare`, after `make signoff`, reads
them back endpoint by endpoint against the sign-off runs. Other targets: `make bench` (testbench in Verilator),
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
