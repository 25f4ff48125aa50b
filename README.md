# Hawkweed-ECS

Hawkweed-ECS is the edge calibration sequencer of a tester timing ASIC. Every
130 MHz cycle it returns rise and fall trims for the context of each of 8 pin
channels, takes up to 8 measured edges per channel back from the
time-to-digital converters, accumulates their residuals per context in four
accumulator banks, and writes corrected trims into eight correction grids
while the pins keep reading them. An AHB-Lite port on a 50 MHz fabric clock
sets offsets, gain and thresholds and reads the counters and memories. It is
one flat block in IHP SG13G2 with 12 two-port SRAM macros.

![Routed layout of the base, run R12](runs/layout.png)

## Status

Two revisions ship, and both are **signed off**. The base was rebuilt from
a clean checkout of commit a85608f and passed the whole sign-off
(`SIGNOFF PASS hawkweed_ecs: 29 passed`, run R12), with the project's own
checks: scan shift through all 24 chains, the four-state reset check, the
floorplan and scan check, the router-marker and slack check, and the
equivalence proof of the routed netlist. Its routed database is the start
of the production stepping's ECO.

The production stepping (hold uncertainty 60 ps, maximum transition
0.8 ns) is a scripted ECO of that database in `eco/`. From a clean checkout
of commit de773c9 it passed the whole sign-off of its own configuration
(`SIGNOFF PASS hawkweed_ecs_eco: 30 passed`, run R11b) and the same own
checks on its layout and netlist. The ECO repaired the 67 pins over 0.8 ns,
found no hold miss to repair, and touched 294 of 119,824 cells (0.245%).

**Release 1.0 is commit 1a7178f.** A clean checkout of it ran
`make signoff SIGNOFF_FLAGS=--release`, which passed the sign-off
command's release bars for both revisions
(`SIGNOFF PASS hawkweed_ecs: 30 passed` and
`SIGNOFF PASS hawkweed_ecs_eco: 31 passed`, with the record check) and
every own check on each, and `make handoff` wrote every view of both
(run R13). The figures below come from runs R12 and R11b, which R13
matched within the record check's 2%.

`signoff/pending` is empty. RTL freeze starts from commit 4159658.

Still open, with their reasons:

- Metal fill, the density rules and the kit's extra DRC rules are not run
  (`extra_rules = false`).
- A trim change by a multiple of 4 is not detected by the bank's 2-bit tag,
  so samples from before it can be combined with newer ones. Run R09 bounds
  the error (interface section 6.1), and a reviewed 3-bit format was
  rejected (design review R3-1).
- Mutant 94 is proven equivalent for its grid; mutant 7 stays undecided by
  the equivalence checker (run R03).
- Channel 7's queues are placed partly in the vector-bus corridor, about
  600 um from bank 3, and global routing leaves 19 gcell edges one or two
  tracks over the router's adjusted capacity, 6 of them among those queues
  (run R07, with the congestion map). Free tracks remain, detailed routing
  is clean, and no floorplan change was tried.
- The production stepping's hold slack at the fast corner is +0.014 ns on
  `ch_ctx[48]`, whose port buffer the transition repair upsized (run R11).
- The hand-off views read back by a plain timer give 0.06 to 0.07 ns less
  setup slack than sign-off, for a cause not found (integration notes,
  section 8).

## Targets and results

The table gives each target of the specification against the measured
result of each revision, from the sign-off command at the slow corner with
5% OCV, hold also at the fast corner. Base: run R12, commit a85608f.
Production: run R11b, commit de773c9.

| Target | Limit | Base (R12) | Production (R11b) |
|---|---|---|---|
| core clock | 130 MHz (7.692 ns), setup uncertainty 0.25 ns | setup slack +0.543 ns | +0.563 ns |
| fabric clock | 50 MHz, uncertainty 0.6 ns | included above | included above |
| scan shift | 25 MHz, chains of at most 1,000 | 23 x 849 on core_clk, 1 x 76 on fab_clk; shift simulation passes | same chains; passes |
| hold | base 40 ps, production 60 ps uncertainty | +0.084 ns | +0.014 ns |
| port budgets | 3.5 / 3.8 / 3.1 / 9 ns | met, worst +1.408 ns (trims) | met, worst +1.645 ns (trims) |
| max transition | base 1.2 ns, production 0.8 ns | met | met, worst 0.703 ns |
| ECO change | at most 3% of cells, hold buffers under 2% of area, a few rows | n/a | 0.245%, none added (base's 0.716%), 14.88 um |
| outline | about 2:1, within 7 mm2, die at most 5,250,000 um2 | 3,208.8 x 1,617.8 um, 5.19 mm2 | same |
| starting utilization | 62% | 61.98% placed, 66.75% routed | 66.79% routed |
| pins and layers | south, north, west sides; signals Metal1 to TopMetal1 | floorplan check 147 of 147, sign-off routing layers met | same |
| static IR drop | 3% per rail | 0.44% (5.2 mV) | 0.43% (5.2 mV) |
| trim latency | at most 4 cycles | 3 cycles | 3 cycles |
| vector bus latency | 2 cycles | 2 cycles | 2 cycles |
| throughput | 8 edges per channel-cycle, 4 updates per cycle | 8.000 and 4.000 | same |
| size | about 95,000 cells, 12 SRAMs | 96,495 synthesized cells, 12 macros | same netlist plus 199 cells |
| DRC, LVS | clean | clean (kit's main rules) | clean (kit's main rules) |
| equivalence | to the RTL | proven | proven |
| power (workload) | none | 115.45 mW | 115.45 mW |

## Use

The test command, which CI runs from a clean checkout, is

    make ci

It runs the reference model's checks, the sign-off command's lock, design,
bench, coverage and mutation checks, the flow at full size through routing,
the layout checks, the early sign-off check of the placed layout, the
floorplan and scan check, the equivalence proof of the last netlist, and
the production ECO with its change report, the report's own test, its
router markers and slack and its netlist's equivalence proof.
`make signoff` rebuilds the base and then the production stepping and runs
the whole sign-off and the project's own checks on each
(`SIGNOFF_FLAGS=--record` or `--release` passes to both sign-off runs).
`make handoff` writes the hand-off views of both revisions to
`build/handoff/`. Other targets: `make bench` (testbench in Verilator),
`make bench-sim` (the simulator), `make xcheck`, `make scan-sim`,
`make equivalence`, `make synth`, `make place`, `make route`, `make final`,
`make production`, `make clock-report`, `make liberty-arcs`,
`make layout-study`.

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
| [doc/integration.rst](doc/integration.rst) | integration notes for the chip team, both revisions |
| [doc/design_review.rst](doc/design_review.rst) | review findings and their cover |
| [runs/](runs/) | run table and records |
| [signoff/pending](signoff/pending) | open sign-off items with their figures |
