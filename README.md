# Telluride-PFU

Telluride-PFU is the panoptic fusion unit of an automotive segmentation NPU, built in ASAP7 for 900 MHz. For each frame of one of eight cameras it finds the object centers in the NPU's center heatmap (7x7 maximum filter, 32 strongest peaks), gives every pixel its argmax class and, for thing classes, the instance of the center nearest its offset vote, and counts the votes into an instance-by-class histogram whose majority per instance follows the frame's labels as an eight-beat trailer. Pixels enter at one per cycle on a 256-bit AXI4-Stream, heatmap scores on a 64-bit stream, and 16-bit labels leave four per beat on a 64-bit stream.

The unit is three hardened levels: the top `pfu_top` (stream ingress, registers, merge, histogram in two `fakeregfile_128x64`, majority, egress), one center partition `pfu_center` (six `fakeram_256x64` line buffers, peak sort) and four copies of the lane partition `pfu_lane` (two `fakeram7_64x256` tiles each, eight squared-distance units), placed R0, MY, MX and R180 around the center.

<img src="runs/pfu_lane-final.png" width="480" alt="pfu_lane routed: two tiles under the record edge, the west one turned R180, logic below and east">

*`pfu_lane` routed (132.192 x 83.16 um), run lane-route-3 of runs/runs.csv. The top's placement is in `runs/pfu_top-place.png`, the routed center in `runs/pfu_center-final.png`.*

## Status

This is the first full pass from the placed databases to GDS. Both partitions are routed with no router violation, streamed to GDS and have a whole `signoff run` report. The top is routed (0 router violations) and streamed to GDS, but has no whole sign-off run yet. The design is **not signed off**: no level has SIGNOFF PASS.

Figures below come from commit `784d687` (flow and RTL of the partitions and the top's tree) and commit `19cd2ea` (the top's routing), and from the runs named in the last column. Sign-off figures are from `signoff run signoff/<level>.toml` without `--only` (runs lane-signoff-2 and center-signoff-2, reports in `build/signoff/<level>-full/`), with parasitics extracted from the routed layout, 5% OCV and both modes (func and shift) at SS, TT and FF. Figures that depend on the memories rest on their typical-only views and are estimates.

| Target | Required | Lane | Center | Top | Run |
|---|---|---|---|---|---|
| Setup at SS, func | >= 0 at 1.111 ns | +37.0 ps | +0.1 ps | -331.8 ps on the flow's own extraction (run top-route-3; +1.9 ps after the tree) | lane-signoff-2, center-signoff-2, top-route-3 |
| Hold at FF | >= 0 | -3.7 ps (5 endpoints) | -8.6 ps (5 endpoints) | -259.1 ps on the flow's own extraction (hold not repaired after the tree) | same |
| Scan shift at 100 MHz | >= 0 | setup +3.770 ns, hold as func | setup +3.556 ns, hold as func | not run | same |
| Clock pins | slew <= 60 ps at TT, port registers within 5% of the period | 57.2 ps, pass | 77.0 ps and 56.2 ps (3 of 2,965 registers), miss | `clk` flops within 127 ps at SS after the tree | same, top-route-2 |
| Router violations | 0 | 0 | 0 | 0 | lane-route-3, center-route-2, top-route-3 |
| DRC, LVS | kit deck, no class beyond a stock block's | pass, pass | pass, pass | not run | lane-signoff-2, center-signoff-2 |
| Static IR drop | 1% per partition, 2% top | VSS 1.04%, miss (VDD within) | 0.62%, pass | not run | same |
| Power (workload) | reported | 21.8 mW (13.1 mW of it memories, estimate) | 40.2 mW (33.3 mW memories, estimate) | not run | same |
| Throughput | >= 0.99 pixels per cycle | 1.0000 at the pixel port | | | bench run `test=workload` |
| SLVT share | <= 28% of cells | 0% | 0% | 0% | own `cell_summary` at every stage |
| Utilization | lanes 54%, center 52% | 54.0% placed, 57.2% routed, miss | 52.2% placed, 54.0% routed | | `scripts/check_floorplan.tcl` on place.odb and final.odb |
| Outline | 2:1 rectangle | 132.192 x 83.16 um | 84.348 x 178.2 um | 403.92 x 201.96 um | outline for RTL freeze: 412.56 x 206.28 um, specification section 6.1 |
| Channels | <= 12 um | | | 11.856 to 11.904 um | top-route-2 floorplan |
| Cells (synthesized) | lane 20,000, center 20,000, top 10,000 (estimates) | 22,682 | 24,604 | 16,285 | signoff size check, synth-counts |
| Spare cells | 3% of cell area, a spare within 25 um of every flop | 3.17%, 14.3 um | 3.62%, 16.0 um | placed, not measured routed | `scripts/check_floorplan.tcl` on final.odb |
| Routing layers | partitions M1 to M6, top to M7, a third of M7 reserved | M6, pass | M6, pass | 33.4% of M7 tracks blocked | signoff routing, top floorplan |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 85.0% | 93.3% and 100% | top 90.0% and 95.0% | lane-signoff-2, center-signoff-2, CI |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 99.8% | same, CI |
| Scan | every flop on a chain, at most 1,000 a chain | 8 chains, longest 506 | 8 chains, longest 785 | 8 chains | `scripts/check_floorplan.tcl`, runs/scan-shift.rst |
| Reset, four-state | no control output unknown after reset | | | pass | `make check-reset` |

The project's own checks (`make signoff-scripts`, run own-checks-1 on commit `19cd2ea`) gave: four-state reset check pass; floorplan and scan check on the routed databases pass for the center and fail for the lane on utilization alone (57.2%); scan shift through every chain of the routed lane and center pass; the top's floorplan, scan-shift, IR-split and flat-timing items fail because the top has no routed database yet.

What is closed in this pass: routing, fill, extraction, GDS and hand-off views (abstract LEF, Liberty for slow, fast and typical corners each written in a session of its own, netlist, SPEF) of both partitions; their whole sign-off runs, in which design, bench, coverage, mutants, size, equivalence, RTL match, gate-level simulation, structure, crossings, placement, macros, grid, routing, antenna, corners, parasitics, constraints, exceptions, power, DRC and LVS pass; the top's clock tree balanced against the partitions' insertion delay; coverage in CI; the outline for RTL freeze.

Open, by class, each in `signoff/pending` with its figure:

- Electrical: `scan_en` reaches every scan flop of a partition unbuffered (4,045 and 6,376 pins, 90 and 225 ns of slew at SS), because case analysis holds it constant and repair passes over it; a few scan ports reach flops with no port buffer, because the chains are stitched after `buffer_ports`.
- Hold at FF after extraction: lane -3.7 ps, center -8.6 ps, 5 endpoints each. Repair at global route kept 6 ps of margin, which extraction used up.
- Clocks: the center's routed tree has 13 clock pins at 77 ps of slew and 3 port registers 0.6 ps beyond the skew limit.
- IR: the lane's VSS drops 1.04% against its 1% share.
- Utilization: the routed lane is at 57.2% against 54%; the outline for RTL freeze in the specification corrects it.
- Top: routed and streamed to GDS (run top-route-3, after top-route-2 was stopped in hold repair on global-route parasitics, see runs/pfu_top-route.rst), with setup -331.8 ps (TNS -11212 ps) and hold -259.1 ps at FF on the flow's own extraction; its whole sign-off run has not been made. The project's own scripts for flat timing (`scripts/flat_timing.tcl`) and the IR split (`scripts/ir_split.py`), and `make signoff`, which runs every level whole and then every own check (`make signoff-scripts` runs the own checks alone), are in the repository but have not run on a routed top: their failing runs were seen only on the partitions' data with a stand-in top.
- The center's flops are clocked 107 ps after the top's mean at SS, because no tap of the top's tree is early enough for the center's 296 ps insertion delay.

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
