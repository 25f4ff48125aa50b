# Hawkweed-ECS

Hawkweed-ECS is the edge calibration sequencer of a tester timing ASIC. Every
130 MHz cycle it returns rise and fall trims for the context of each of 8 pin
channels, takes up to 8 measured edges per channel back from the
time-to-digital converters, accumulates their residuals per context in four
accumulator banks, and writes corrected trims into eight correction grids
while the pins keep reading them. An AHB-Lite port on a 50 MHz fabric clock
sets offsets, gain and thresholds and reads the counters and memories. It is
one flat block in IHP SG13G2 with 12 two-port SRAM macros.

![Routed layout](runs/layout.png)

## Status

The base revision is **signed off**: a whole run of the sign-off command
on the layout of commit 3727acf (RTL of commit 4159658) gave
`SIGNOFF PASS hawkweed_ecs: 29 passed` (run R05 in [runs/](runs/)), and the
project's own checks passed on the same layout: scan shift through all 24
chains, the four-state reset check, the floorplan and scan check, the
router-marker and slack check, and the equivalence proof of the routed
netlist. The figures below come from that run. `signoff/pending` is empty.

RTL freeze starts from commit 4159658. After it, an RTL change needs a
reason from a report, a review or a failing test in its commit message.

Run R10 (commit 6fdf3bc rebuilt from synthesis) passed the whole sign-off
again with the outline goal, 30 checks, with the figures of R05. It was not
a clean-checkout `make signoff` and was not recorded. Its routed layout is
the start of the production stepping's ECO.

Still open:

- The production stepping's ECO (hold uncertainty 60 ps, maximum transition
  0.8 ns) is scripted in eco/ but has not produced a layout. The sign-off
  command's timing of its input shows no hold miss at 60 ps (+0.064 ns) and
  67 pins over 0.8 ns at the slow corner. Release 1.0 is not made.
- Metal fill and the density rules and the kit's extra DRC rules are not
  run. `make handoff` writes the hand-off views (GDS, DEF, LEF abstract,
  Liberty and SPEF at the slow, typical and fast corners, netlist, SDC) of
  the base. The production revision's views and the comparison of Liberty
  arcs with the sign-off figures are not made.
- A trim change by a multiple of 4 is not detected by the bank's 2-bit tag,
  so samples from before it can be combined with newer ones. Run R09 bounds
  the error (interface section 6.1), and a reviewed 3-bit format was
  rejected (design review R3-1).
- Mutant 94 is proven equivalent for its grid; mutant 7 stays undecided
  (run R03).
- Channel 7's queues are placed partly in the vector-bus corridor, about
  600 um from bank 3, and global routing leaves 19 gcell edges one or two
  tracks over the router's adjusted capacity (free tracks remain; detailed
  routing is clean). Run R07 places 6 of them among channel 7's queues and
  none in the bus drop zones; no fix was tried.

## Targets and results

The table gives each target of the specification against the measured
result of run R05 (commit 3727acf) at the slow corner with 5% OCV, hold
also at the fast corner.

| Target | Limit | Result |
|---|---|---|
| core clock | 130 MHz (7.692 ns), setup uncertainty 0.25 ns | setup slack +0.543 ns, every mode and corner |
| fabric clock | 50 MHz, uncertainty 0.6 ns | included in the slack above |
| scan shift | 25 MHz, chains of at most 1,000 | 23 x 849 on core_clk, 1 x 76 on fab_clk; shift simulation passes |
| hold | uncertainty 40 ps, slow and fast | hold slack +0.084 ns |
| port budgets | 3.5 / 3.8 / 3.1 / 9 ns | met (sign-off sdc and slack) |
| max transition | 1.2 ns | met (electrical, 19 of 19) |
| outline | about 2:1, within 7 mm2 | die 3,208.8 x 1,617.8 um, 5.19 mm2 |
| starting utilization | 62% | 61.98% placed, 66.8% routed |
| pins and layers | south, north, west sides; signals Metal1 to TopMetal1 | floorplan check 147 of 147, sign-off routing layers met |
| static IR drop | 3% per rail | 0.44% (5.2 mV) |
| trim latency | at most 4 cycles | 3 cycles |
| vector bus latency | 2 cycles | 2 cycles |
| throughput | 8 edges per channel-cycle, 4 updates per cycle | 8.000 and 4.000 |
| size | about 95,000 cells, 12 SRAMs | 96,495 synthesized cells, 12 macros |
| DRC, LVS | clean | clean (kit's main rules) |
| power (workload) | none | 115.5 mW |

## Use

The test command, which CI runs from a clean checkout, is

    make ci

It runs the reference model's checks, the sign-off command's lock, design,
bench, coverage and mutation checks, the flow at full size through routing,
the layout checks, the early sign-off check of
the placed layout, the floorplan and scan check, and the equivalence proof
of the last netlist. `make signoff` rebuilds the layout and runs the whole
sign-off. Other targets: `make bench` (testbench in Verilator), `make
bench-sim` (the simulator), `make xcheck`, `make scan-sim`, `make equivalence`,
`make synth`, `make place`, `make route`, `make final`, `make handoff`.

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
| [doc/design_review.rst](doc/design_review.rst) | review findings and their cover |
| [runs/](runs/) | run table and records |
| [signoff/pending](signoff/pending) | open sign-off items with their figures |
