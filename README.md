# Telluride-PFU

Telluride-PFU is the panoptic fusion unit of an automotive segmentation NPU, built in ASAP7 for 900 MHz. For each frame of one of eight cameras it finds the object centers in the NPU's center heatmap (7x7 maximum filter, 32 strongest peaks), gives every pixel its argmax class and, for thing classes, the instance of the center nearest its offset vote, and counts the votes into an instance-by-class histogram whose majority per instance follows the frame's labels as an eight-beat trailer. Pixels enter at one per cycle on a 256-bit AXI4-Stream, heatmap scores on a 64-bit stream, and 16-bit labels leave four per beat on a 64-bit stream.

The unit is three hardened levels: the top `pfu_top` (stream ingress, registers, merge, histogram in two `fakeregfile_128x64`, majority, egress), one center partition `pfu_center` (six `fakeram_256x64` line buffers, peak sort) and four copies of the lane partition `pfu_lane` (two `fakeram7_64x256` tiles each, eight squared-distance units), placed R0, MY, MX and R180 around the center.

<img src="runs/pfu_lane-final.png" width="480" alt="pfu_lane routed: two tiles under the record edge, the west one turned R180, logic below and east">

*`pfu_lane` routed (132.192 x 83.16 um), run lane-route-7 of runs/runs.csv. The routed top is in `runs/pfu_top-final.png`, the routed center in `runs/pfu_center-final.png`.*

## Status

This is the first full pass from the placed databases to GDS, and every level has now been run whole through `signoff`. The design is **not signed off**: no level has SIGNOFF PASS.

- The partitions were rebuilt in this pass with buffered test ports, scan-enable buffer trees, smaller clock leaves and more hold margin. Their last whole runs pass every check except `electrical` (lane-signoff-6 on lane-route-7, center-signoff-5 on center-route-6).
- The top was routed with the channel clock tree and run whole (top-route-4, top-signoff-2). It passes DRC, LVS and the clock checks, and misses setup, hold, IR, `electrical` and the RTL match. It was built on the partitions of the previous pass (lane-route-3 and center-route-2), and its layout predates the top RTL change of commit `9711a31`.
- The top's clock chains have since been changed (commit `5740c42`), and the flow's test-port and scan-enable fixes reach the top only when it is rebuilt. No routed top with either change exists yet.

Figures come from these builds. The lane is lane-route-7 (`make` on commit `f5592e5`), the center center-route-6 (`make` on commit `5e29fde`), and the top top-route-4 (`make pfu_top-gds` on commit `86e77e6`). The own checks of the top are own-checks-2 on top-route-4. Sign-off figures are from `signoff run signoff/<level>.toml` without `--only`, with parasitics extracted from the routed layout, 5% OCV and both modes (func and shift) at SS, TT and FF. Figures that depend on the memories rest on their typical-only views and are estimates.

| Target | Required | Lane | Center | Top | Run |
|---|---|---|---|---|---|
| Setup at SS, func | >= 0 at 1.111 ns | +41.9 ps | +1.8 ps | -80.5 ps (583 endpoints) | lane-signoff-6, center-signoff-5, top-signoff-2 |
| Hold at FF | >= 0 | +7.4 ps | +7.0 ps | -46.0 ps (640 endpoints) | same |
| Scan shift at 100 MHz | >= 0 | pass, hold as func | pass, hold as func | setup met, hold -46.0 ps | same |
| Flat timing across the hierarchy | >= 0 | | | setup -80.5 ps, hold -83.3 ps at SS and -80.1 ps at FF | own-checks-2 (`scripts/flat_timing.tcl`) |
| Clock pins | slew <= 60 ps at TT, port registers within 5% of the period | 47.2 ps, 27.6 ps | 57.8 ps, 27.2 ps | 28.4 ps, 40.7 ps | lane-signoff-6, center-signoff-5, top-signoff-2 |
| Slew, capacitance, port buffers | library limits, a buffer at every port | 19 scan-enable pins at 332.5 ps (limit 320), miss | 145 data pins up to 1.034 ns, miss | `scan_en` unbuffered, two test ports without a buffer, miss | same |
| Router violations | 0 | 0 | 0 | 0 | lane-route-7, center-route-6, top-route-4 |
| DRC, LVS | kit deck, no class beyond a stock block's | pass, pass | pass, pass | pass, pass | lane-signoff-6, center-signoff-5, top-signoff-2 |
| Static IR drop | 1% per partition, 2% top, 3% in all | VDD 0.28%, VSS 0.61% | VDD 0.38%, VSS 0.34% | VSS 2.32%, miss; every instance within 3% | same, own-checks-2 (`scripts/ir_split.py`) |
| Power (workload) | reported | 22.1 mW (estimate) | 40.4 mW (estimate) | 159.7 mW for the unit, partitions included (estimate) | same |
| Throughput | >= 0.99 pixels per cycle | 1.0000 at the pixel port | | | bench run `test=workload` |
| SLVT share | <= 28% of cells | 0% | 0% | 0% | own `cell_summary` at every stage |
| Utilization | lanes 54%, center 52% | 59.2% routed, miss | 55.4% routed, miss | | `scripts/check_floorplan.tcl` on final.odb |
| Outline | 2:1 rectangle | 132.192 x 83.16 um | 84.348 x 178.2 um | 403.92 x 201.96 um | outline for RTL freeze: 421.20 x 210.60 um, specification section 6.1 |
| Channels | <= 12 um | | | 11.90 um widest | own-checks-2 |
| Cells (synthesized) | lane 20,000, center 20,000, top 10,000 (estimates) | 22,682 | 24,604 | 16,278 | signoff size check |
| Spare cells | 3% of cell area, a spare within 25 um of every flop | 3.06%, 14.3 um | 3.53%, 16.0 um | 3.87%, 13.5 um | `scripts/check_floorplan.tcl` on final.odb |
| Routing layers | partitions M1 to M6, top to M7, a third of M7 reserved | M6, pass | M6, pass | 33.4% of M7 tracks blocked, pass | signoff routing, own-checks-2 |
| Mutants | 85% of 30, 70% of 20 in control | pass | pass | pass | signoff mutants, CI |
| Coverage | 90% of lines and branches | pass | pass | pass | same, CI |
| Scan | every flop on a chain, at most 1,000 a chain, shift through every chain | 8 chains, longest 506, shift pass | 8 chains, longest 785, shift pass | 8 chains, longest 573, shift pass | `scripts/check_floorplan.tcl`, `scripts/scan_shift.sh` |
| Reset, four-state | no control output unknown after reset | | | pass | `make check-reset` |

What is closed in this pass: routing, fill, extraction, GDS and hand-off views (abstract LEF, Liberty for slow, fast and typical corners each written in a session of its own, netlist, SPEF) of both partitions; at both partitions every check but `electrical`, including setup, hold, clock slew and port skew, IR drop, DRC and LVS; at the top, DRC, LVS, clock slew and port skew, equivalence, gate-level simulation, crossings, constraints, power and mutants; the scan shift through every chain at every level; the RTL change for the top's register-by-register check; the outline for RTL freeze.

Open, by class, each in `signoff/pending` with its figure:

- Timing at the top: setup -80.5 ps and hold -46.0 ps (flat: -80.5 and -83.3 ps), from clock chains whose first stages detoured through about 400 delay stages stacked beside the root (runs/pfu_top-signoff-2.rst). The chains now spread their stages along the channels; on the same placement that gave setup -13.0 ps and hold +6.0 ps at global route, and it has not been routed.
- Electrical: at the top, `scan_en` is still unbuffered, because its layout predates the flow's fix. The lane's scan-enable tree leaves 19 pins 12.5 ps over the slew limit under one wide branch. The center has 145 data pins over the slew limit after global route, whose cause is not found (runs/partitions-signoff.rst, section 5).
- IR at the top: VSS 2.32% against 2% at the second histogram bank.
- RTL match at the top: the routed top predates commit `9711a31`, which keeps the reset copies and lane credits apart and drops the label FIFO's constant bits. A database made from the present RTL's netlist passes the check, unplaced.
- Utilization: the routed lane is at 59.2% and the center at 55.4%; the outline for RTL freeze in the specification corrects both.
- Levels: the top's check of its partitions fails until both pass whole.

Known weaknesses of the verification, found by reasoning and by the mutant runs:

- The workload figure is measured at the pixel port, where the 128-record rings absorb the frame-boundary cost of a six-frame run (1.0000 there, 0.9973 from the first pixel to the last label beat), so a boundary regression would show only in a much longer run.
- Nine mutants of the default draws were argued unobservable at the ports rather than killed: top 18, 28, 98, 107 and 108, lane 100, 103 and 104 (a reset value that no output shows, a memory clock inverted in a zero-delay simulation, a stale valid bit above the list count, the wake-up delay of the register responder, a width bit above the 11 bits read, a pass counter before the first record, result fields in idle cycles, and a tile conflict that needs two records for one lane within two cycles), and `u_ingress.head_settings[11]` stuck at 0, which turns the only legal width with bit 11 set (2048) into 0, whose low 11 bits every user of the width reads alike. The frames run now sends wide frames whose first heatmap beat waits in the skid buffer, which kills the neighbouring bits 7 to 10.
- A register read open across `rst_n` can return the value from before the reset when the `clk` side had already answered; the interface document states it so.

## Use

The tools are those installed on the machine: Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Python 3, and the project's sign-off command `signoff`, which the project needs and does not contain. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs on a clean checkout, is

```
make ci
```

It runs `signoff run signoff/pfu_top.toml --only lock,design,bench,mutants,coverage`, the four-state reset check of `pfu_top` in Icarus (`scripts/reset_check.sh`) and its failing run on a copy without one output's reset, the lane flow from synthesis through placement with the flow's own checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan and scan check `scripts/check_floorplan.tcl` and its failing run on a copy with a rotated macro, and `signoff run --early` on every level (the lane on its placed database, the center and the top on their synthesized netlists). It takes about 15 minutes.

Stages of a level: `make <level>-synth`, `-floorplan`, `-pdn`, `-gpl`, `-place`, `-cts`, `-grt` (global route and repair), `-route` (fill and detailed route), `-final` (database, DEF, netlist, SPEF) and `-gds`; `make <partition>-views` writes the abstract LEF and the slow, fast and typical Liberty models from the routed partition. `-utilization` and `-congestion` report on the placement. Stages rerun only when the content of their inputs changes, and `build/` holds every result. A whole sign-off run of a level is `signoff run signoff/<level>.toml --out build/signoff/<level>-full`; the partitions go first, because the top reads their views and GDS.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the three memories and the clock-gate cell |
| `tb/` | self-checking top-level testbench |
| `model/` | executable reference model |
| `tests/cases/` | generated test cases with their generator `gen_cases.py` |
| `constraints/` | SDC by level and mode (func, shift) |
| `flow/` | synthesis script and Tcl flow library, with settings, floorplan, power-grid, clock and routing files per level |
| `scripts/` | the project's own checks |
| `signoff/`, `design.json`, `designs/` | sign-off configuration, the specification's locked limits, open items |
| `doc/` | specification, interface and design review |
| `runs/` | table of runs, run records, layout pictures |
