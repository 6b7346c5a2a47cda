# Telluride-PFU

Telluride-PFU is the panoptic fusion unit of an automotive segmentation NPU, built in ASAP7 for 900 MHz. For each frame of one of eight cameras it finds the object centers in the NPU's center heatmap (7x7 maximum filter, 32 strongest peaks), gives every pixel its argmax class and, for thing classes, the instance of the center nearest its offset vote, and counts the votes into an instance-by-class histogram whose majority per instance follows the frame's labels as an eight-beat trailer. Pixels enter at one per cycle on a 256-bit AXI4-Stream, heatmap scores on a 64-bit stream, and 16-bit labels leave four per beat on a 64-bit stream.

The unit is three hardened levels: the top `pfu_top` (stream ingress, registers, merge, histogram in two `fakeregfile_128x64`, majority, egress), one center partition `pfu_center` (six `fakeram_256x64` line buffers, peak sort) and four copies of the lane partition `pfu_lane` (two `fakeram7_64x256` tiles each, eight squared-distance units), placed R0, MY, MX and R180 around the center.

<img src="runs/pfu_lane-final.png" width="480" alt="pfu_lane routed: two tiles under the record edge, the west one turned R180, logic below and east">

*`pfu_lane` routed (132.192 x 83.16 um), run lane-route-3 of runs/runs.csv. The top's placement is in `runs/pfu_top-place.png`, the routed center in `runs/pfu_center-final.png`.*

## Status

This is the first full pass from the placed databases to GDS. Both partitions are routed with no router violation, streamed to GDS and have a whole `signoff run` report with verdict OPEN (runs lane-signoff-3 and center-signoff-3). The top was routed with its first clock tree (run top-route-3, commit `d8e1bf2`) and run whole once (top-signoff-1), which was stopped in `drc` after `lvs` had shown that the GDS placed the mirrored lanes wrongly. Since then the top's clock tree, the GDS stream and the top's power grid have changed. The top rebuilt with them (run top-route-4, commit `86e77e6`) reached global route with setup -20.7 ps, hold +4.9 ps and no overflow, and was in detailed route when this commit was made, so it has no routed database, GDS or sign-off run yet. The design is **not signed off**: no level has SIGNOFF PASS.

Partition figures come from commit `784d687` (flow and RTL of the partitions) and the runs named in the last column; the partitions' databases are unchanged since. Top figures marked top-route-3 or top-signoff-1 come from the database of commit `d8e1bf2`; those marked top-route-4 come from `make pfu_top-grt` on commit `86e77e6`, and those marked top-cts-ch or top-grt-ch from scratch development runs of its clock tree (runs/pfu_top-clock-tree.rst). Sign-off figures are from `signoff run signoff/<level>.toml` without `--only`, with parasitics extracted from the routed layout, 5% OCV and both modes (func and shift) at SS, TT and FF. Figures that depend on the memories rest on their typical-only views and are estimates.

| Target | Required | Lane | Center | Top | Run |
|---|---|---|---|---|---|
| Setup at SS, func | >= 0 at 1.111 ns | +37.0 ps | +0.1 ps | -331.8 ps (177 endpoints, record bus into `u_lane1`); -20.7 ps (TNS -48.9 ps) at global route with the channel tree | lane-signoff-3, center-signoff-3, top-signoff-1, top-route-4 |
| Hold at FF | >= 0 | -3.7 ps (5 endpoints) | -8.6 ps (5 endpoints) | -246.0 ps (2,667 endpoints); +4.9 ps at global route with the channel tree | same |
| Scan shift at 100 MHz | >= 0 | setup +3.770 ns, hold as func | setup +3.556 ns, hold as func | setup met, hold -246.0 ps at FF | same |
| Clock pins | slew <= 60 ps at TT, port registers within 5% of the period | 57.2 ps, pass | 77.0 ps and 56.2 ps (3 of 2,965 registers), miss | port registers up to 225.5 ps off, miss; the channel tree gives 23.6 ps of slew at TT and a 52.0 ps range at SS (23.1 ps at FF) after the tree | same, top-route-4 at the tree stage |
| Router violations | 0 | 0 | 0 | 0 | lane-route-3, center-route-2, top-route-3 |
| DRC, LVS | kit deck, no class beyond a stock block's | pass, pass | pass, pass | LVS fail (mirrored lanes misplaced in the GDS, now corrected in `flow/lib/gds.py`), DRC not finished | lane-signoff-3, center-signoff-3, top-signoff-1 |
| Static IR drop | 1% per partition, 2% top | VSS 1.04%, miss (VDD within) | 0.62%, pass | VSS 13.6%, miss (grid halo corrected, not yet measured) | same |
| Power (workload) | reported | 21.8 mW (13.1 mW of it memories, estimate) | 40.2 mW (33.3 mW memories, estimate) | 156 mW for the unit, partitions included (estimate) | same |
| Throughput | >= 0.99 pixels per cycle | 1.0000 at the pixel port | | | bench run `test=workload` |
| SLVT share | <= 28% of cells | 0% | 0% | 0% | own `cell_summary` at every stage |
| Utilization | lanes 54%, center 52% | 54.0% placed, 57.2% routed, miss | 52.2% placed, 54.0% routed | | `scripts/check_floorplan.tcl` on place.odb and final.odb |
| Outline | 2:1 rectangle | 132.192 x 83.16 um | 84.348 x 178.2 um | 403.92 x 201.96 um | outline for RTL freeze: 412.56 x 206.28 um, specification section 6.1 |
| Channels | <= 12 um | | | 11.856 to 11.904 um | top-route-2 floorplan |
| Cells (synthesized) | lane 20,000, center 20,000, top 10,000 (estimates) | 22,682 | 24,604 | 16,285 | signoff size check, synth-counts |
| Spare cells | 3% of cell area, a spare within 25 um of every flop | 3.17%, 14.3 um | 3.62%, 16.0 um | placed, not measured routed | `scripts/check_floorplan.tcl` on final.odb |
| Routing layers | partitions M1 to M6, top to M7, a third of M7 reserved | M6, pass | M6, pass | 33.4% of M7 tracks blocked, routing pass | signoff routing, top floorplan |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 85.0% | 93.3% and 100% | top 90.0% and 95.0% | lane-signoff-3, center-signoff-3, top-signoff-1, CI |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 99.8% | same, CI |
| Scan | every flop on a chain, at most 1,000 a chain | 8 chains, longest 506 | 8 chains, longest 785 | 8 chains | `scripts/check_floorplan.tcl`, runs/scan-shift.rst |
| Reset, four-state | no control output unknown after reset | | | pass | `make check-reset` |

The project's own checks (`make signoff-scripts`, run own-checks-1 on commit `19cd2ea`) gave: four-state reset check pass; floorplan and scan check on the routed databases pass for the center and fail for the lane on utilization alone (57.2%); scan shift through every chain of the routed lane and center pass. The top's floorplan, scan-shift, IR-split and flat-timing items have not run on a routed top: the first whole run of the top did not finish, and its database predates the channel tree.

What is closed in this pass: routing, fill, extraction, GDS and hand-off views (abstract LEF, Liberty for slow, fast and typical corners each written in a session of its own, netlist, SPEF) of both partitions; their whole sign-off runs, in which design, bench, coverage, mutants, size, equivalence, RTL match, gate-level simulation, structure, crossings, placement, macros, grid, routing, antenna, corners, parasitics, constraints, exceptions, power, DRC and LVS pass; at the top, in run top-signoff-1, placement, size, grid, structure, design, equivalence, parasitics, crossings, corners, bench, macros, routing, coverage, gate-level simulation, power, constraints, exceptions and mutants pass; coverage in CI; the outline for RTL freeze.

Open, by class, each in `signoff/pending` with its figure:

- Electrical: `scan_en` reaches every scan flop unbuffered at every level (4,045, 6,376 and 4,208 pins; 90, 225 and 517 ns of slew at SS), because case analysis holds it constant and repair passes over it; a few scan ports reach flops with no port buffer, because the chains are stitched after `buffer_ports`. A repair stage on the routed lane fixed both, and hold, but its detailed route failed (runs/partitions-eco.rst), so no repair stage is in the flow.
- Hold at FF after extraction: lane -3.7 ps, center -8.6 ps, 5 endpoints each; the top -246.0 ps from its first tree.
- Clocks: the center's routed tree has 13 clock pins at 77 ps of slew and 3 port registers 0.6 ps beyond the skew limit. The top's first tree was routed around the partitions and spread its flops over 735 ps; the tree now built keeps every clock net in one channel (runs/pfu_top-clock-tree.rst, section 3).
- Setup at the top: the record bus into `u_lane1`, whose routed wires run up to 650 um for 300 um of distance (-331.8 ps in top-signoff-1, -20.7 ps at global route in top-route-4). A placement region for its registers made global placement diverge.
- IR: the lane's VSS drops 1.04% against its 1% share; the top's VSS dropped 13.6% along a rail that its channel straps did not reach, which the grid now reaches.
- LVS and DRC at the top: the misplaced GDS of run top-signoff-1; corrected, not yet rerun.
- RTL match at the top: 19 outputs and 1,675 registers differ from the RTL while equivalence with the synthesized netlist passes; the cause is not found (runs/pfu_top-signoff-1.rst).
- Utilization: the routed lane is at 57.2% against 54%; the outline for RTL freeze in the specification corrects it.
- Own scripts: flat timing (`scripts/flat_timing.tcl`) and the IR split (`scripts/ir_split.py`) have not run on a routed top; `make signoff` runs every level whole and then every own check, and `make signoff-scripts` runs the own checks alone.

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
