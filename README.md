# Hawkweed-ECS

Hawkweed-ECS is the edge calibration sequencer of a tester timing ASIC. Every
130 MHz cycle it returns rise and fall trims for the context of each of 8 pin
channels, takes up to 8 measured edges per channel back from the
time-to-digital converters, accumulates their residuals per context in four
accumulator banks, and writes corrected trims into eight correction grids
while the pins keep reading them. An AHB-Lite port on a 50 MHz fabric clock
sets offsets, gain and thresholds and reads the counters and memories. It is
one flat block in IHP SG13G2 with 12 two-port SRAM macros, in three
revisions: the base, a production stepping and a 150 MHz speed grade.

![Routed layout of the base, run R18](runs/layout.png)

## Status

All three revisions are **signed off** by the sign-off command. A clean
checkout of commit 80d87be ran `make signoff SIGNOFF_FLAGS="--release -j 8"`,
which rebuilt each layout and passed the sign-off command's release bars
for every one (run R18):

    SIGNOFF PASS hawkweed_ecs: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hawkweed_ecs_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hawkweed_ecs_150: 31 passed; not applicable: rebuilt, levels, faults

with the project's own checks on each: scan shift through all 24 chains,
the four-state reset check, the floorplan and scan check, the
router-marker and slack check, and the equivalence proof of the routed
netlist. Every own check passed on the base and the production stepping.
On the grade one floorplan target missed (below), so `make signoff` ended
with `signoff: FAIL`. `make handoff` then wrote every view of all three.

- **Release 1.1 (base and production stepping) and release 1.2 (adds the
  150 MHz grade) are both commit 80d87be.** Both were made from the one
  clean-checkout run above, since the grade was built while the release
  1.1 items were open. Run R18 compares them with release 1.0 (commit
  1a7178f).
- The base and the production stepping were rebuilt for release 1.1: the
  flow's extraction now takes the kit's via resistance, which changed the
  flow's own ECO stage (run R17), and the production ECO no longer spends
  hold margin on transition repairs (run R16).
- The speed grade re-implements the frozen RTL at 6.667 ns in the base's
  die and core, with its pins and pin order (run R15, profile R14).

`signoff/pending` is empty. RTL freeze starts from commit 4159658.

Still open, with their reasons:

- The grade's floorplan check misses one of its 148 targets: channel 7's
  fall queue is centred at x = 3,040 um, inside the vector-bus corridor,
  141 um east of pair 3's slot and 41 um past the check's 100 um allowance
  (`check_floorplan: 147 passed, 1 missed`, run R18). It was so in the
  grade's first routed run too and was not seen until the release run.
  Timing, routing and sign-off pass with it, and no placement fix was
  tried. The base places the same queue at x = 2,987 um, 12 um inside the
  allowance (run R07).
- The block carries no metal fill. Every routing layer is under the kit's
  density minimum before fill (Metal1 30.9%, Metal2 15.5%, against 35%),
  which the chip's fill must cover (integration notes, section 9).
- The kit's extra DRC rules have not run to the end on any GDS. On the
  release 1.0 layouts every group that finished gave no marker, and one
  group of each revision was stopped for lack of memory. On the release
  1.1 layouts their single pass had not ended after 85 and 72 minutes,
  and they have not run on the grade (integration notes, section 10, run
  R18). The release runs check the kit's main rules, which pass on all
  three.
- A trim change by a multiple of 4 is not detected by the bank's 2-bit tag,
  so samples from before it can be combined with newer ones. Run R09 bounds
  the error (interface section 6.1), and a reviewed 3-bit format was
  rejected (design review R3-1).
- Mutant 94 is proven equivalent for its grid; mutant 7 stays undecided by
  the equivalence checker (run R03).
- Channel 7's queues are placed partly in the vector-bus corridor, about
  600 um from bank 3, and global routing leaves 19 gcell edges one or two
  tracks over the router's adjusted capacity, 6 of them among those queues
  (run R07). Free tracks remain, detailed routing is clean, and no
  floorplan change was tried.
- The grade's slow hand-off view is 22 ps optimistic against sign-off on
  bank 3's read (+0.23 against +0.206 ns), which the 30 ps margin of the
  hand-off constraints does not cover (run R18, integration notes
  section 8). The base's and production's views are pessimistic.
- The hand-off views and sign-off extract with different engines. With the
  via resistance fixed and a 30 ps margin on every clock uncertainty of the
  hand-off constraints, each view is pessimistic at its worst path, but a
  few slow-corner endpoints with over 0.3 ns of slack stay up to 48 ps
  optimistic in hold, and shift-mode crossings up to 14 ps (run R17).
- A net that the production ECO splits makes its near loads faster, which
  the ECO's restore rule does not see. The lowest such endpoint lost 165 ps
  and ends at +0.090 ns, 29 ps above the input's worst, and the hold
  comparison of run R16 checks every such endpoint.

## Targets and results

The table gives each target of the specification against the measured
result of each revision, from the sign-off command of run R18 (commit
80d87be) at the slow corner with 5% OCV, hold also at the fast corner.

| Target | Limit | Base | Production | Grade (150 MHz) |
|---|---|---|---|---|
| core clock | 130 MHz (7.692 ns); grade 150 MHz (6.667 ns); setup uncertainty 0.25 ns | setup slack +0.547 ns | +0.567 ns | +0.206 ns |
| fabric clock | 50 MHz, uncertainty 0.6 ns | included above | included above | included above |
| scan shift | 25 MHz, chains of at most 1,000 | 23 x 849 on core_clk, 1 x 76 on fab_clk; shift simulation passes | same chains; passes | same chains; passes |
| hold | base 40 ps, production and grade 60 ps uncertainty | +0.081 ns | +0.061 ns | +0.076 ns |
| port budgets | 3.5 / 3.8 / 3.1 / 9 ns | met, worst +1.408 ns (trims) | met, worst +1.661 ns (trims) | met, worst +0.592 ns (trims) |
| max transition | base 1.2 ns, production and grade 0.8 ns | met | met | met |
| ECO change | at most 3% of cells, hold buffers under 2% of area, a few rows | n/a | 0.267%, none added (base's 0.772%), 14.88 um | n/a |
| outline | about 2:1, within 7 mm2, die at most 5,250,000 um2 | 3,208.8 x 1,617.8 um, 5.19 mm2 | same (frozen check) | same, pins and pin order too (frozen check) |
| starting utilization | 62%; grade: the base's core | 61.98% placed | n/a | 62.03% in the base's core |
| pins and layers | south, north, west sides; signals Metal1 to TopMetal1 | floorplan check passes, sign-off routing layers met | same | same |
| static IR drop | 3% per rail | 0.44% (5.2 mV) | 0.43% (5.2 mV) | 0.31% (3.7 mV) |
| trim latency | at most 4 cycles | 3 cycles | 3 cycles | 3 cycles |
| vector bus latency | 2 cycles | 2 cycles | 2 cycles | 2 cycles |
| throughput | 8 edges per channel-cycle, 4 updates per cycle | 8.000 and 4.000 | same | same |
| size | about 95,000 cells, 12 SRAMs | 96,495 synthesized cells, 12 macros | same netlist plus 241 cells | 96,959 synthesized cells, 12 macros |
| DRC, LVS | clean | clean (kit's main rules) | clean (kit's main rules) | clean (kit's main rules) |
| equivalence | to the RTL | checker: full proof; sign-off `rtl`: all but 75 of 62,171 points proved | checker: full proof; sign-off `rtl`: all but 75 of 62,171 points proved | checker: full proof; sign-off `rtl`: all but 72 of 62,171 points proved |
| power (workload) | none | 115.47 mW | 115.46 mW | 131.88 mW |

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

It runs the reference model's checks, the sign-off command's lock, design,
bench, coverage and mutation checks, the flow at full size through routing,
the layout checks, the early sign-off check of the placed layout, the
floorplan and scan check, the equivalence proof of the last netlist, the
production ECO with its change report, the report's own test, its router
markers and slack and its netlist's equivalence proof, the density
script's test, and the 150 MHz grade's flow through routing with its
router markers and slack. A local clean-checkout run of CI before the grade
step was added took 995 s, and the grade's flow from synthesis to GDS
takes about 10 minutes on this machine, so CI should stay under the
35 minutes that allow the grade in it; no local CI run with the grade
step has been timed yet. `make signoff` rebuilds the base, the production
stepping and the grade and runs the whole sign-off and the project's own
checks on each (`SIGNOFF_FLAGS=--record` or `--release` passes to every
sign-off run). `make handoff` writes the hand-off views of all three to
`build/handoff/`. Other targets: `make bench` (testbench in Verilator),
`make bench-sim` (the simulator), `make xcheck`, `make scan-sim`,
`make equivalence`, `make synth`, `make place`, `make route`, `make final`,
`make production`, `make grade`, `make grade-profile`, `make clock-report`,
`make liberty-arcs`, `make metal-density`, `make drc-full`,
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
| [doc/integration.rst](doc/integration.rst) | integration notes for the chip team, all three revisions |
| [doc/design_review.rst](doc/design_review.rst) | review findings and their cover |
| [runs/](runs/) | run table and records |
| [signoff/pending](signoff/pending) | open sign-off items with their figures |
