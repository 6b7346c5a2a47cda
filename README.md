# Telluride-PFU

Telluride-PFU is the panoptic fusion unit of an automotive segmentation NPU, built in ASAP7 for 900 MHz. For each frame of one of eight cameras it finds the object centers in the NPU's center heatmap (7x7 maximum filter, 32 strongest peaks), gives every pixel its argmax class and, for thing classes, the instance of the center nearest its offset vote, and counts the votes into an instance-by-class histogram whose majority per instance follows the frame's labels as an eight-beat trailer. Pixels enter at one per cycle on a 256-bit AXI4-Stream, heatmap scores on a 64-bit stream, and 16-bit labels leave four per beat on a 64-bit stream.

The unit is three hardened levels: the top `pfu_top` (stream ingress, registers, merge, histogram in two `fakeregfile_128x64`, majority, egress), one center partition `pfu_center` (six `fakeram_256x64` line buffers, peak sort) and four copies of the lane partition `pfu_lane` (two `fakeram7_64x256` tiles each, eight squared-distance units), placed R0, MY, MX and R180 around the center.

<img src="runs/pfu_top-final.png" width="560" alt="pfu_top routed: four lanes around the tall center, histogram memories at the east edge, M7 straps over the die">

*The unit routed: `pfu_top` with its four lanes and the center in place (421.20 x 210.60 um), run top-route-7 of runs/runs.csv. The routed partitions are in `runs/pfu_lane-final.png` and `runs/pfu_center-final.png`.*

## Status

The RTL is frozen, and every level was rebuilt by `make` from an empty build folder on the outline for RTL freeze (specification, section 6.1: lane 133.596 x 87.48 um, center 83.700 x 186.84 um, die 421.20 x 210.60 um). The design is **not signed off**.

- `pfu_lane` has **SIGNOFF PASS** (lane-signoff-10, whole run on lane-route-11, `make` on commit `ac2eafc`).
- `pfu_center` passes every check but `clocks`: 23 port registers are clocked 75 ps after the mean against 55.5 ps allowed (center-signoff-7 on center-route-11, commit `ac2eafc`). The cut of its long clock leaves that fixed its clock slew moved them (runs/partitions-rtl-freeze.rst, section 4).
- `pfu_top` (top-route-7, `make` on commit `12d45be`, whole run top-signoff-3) fails. Its detailed route on the new outline is not solved: the router stops on 8 list nets (DRT-0206), and straight M4 list wires put in before it were dropped on 972 nets, which are open in this database (runs/pfu_top-route-5.rst). It also fails on 40 loops through the scan-output buffers, fixed in the flow since commit `f3121f2` and not yet rebuilt. It passes DRC, clocks, IR (0.88% against its 2% share, 2.32% before the M7 straps were doubled), the outline goals and crossings, and misses setup by 28.8 ps at one scan output in the functional mode and hold by 12.6 ps at FF in `u_merge`.
- B0: the RTL and test changes are patches in `eco/`, the ECO flow is `eco.mk`. The lane's B0 (lane-b0-eco-1 on lane-route-11) passes every check but `routing` (seven spacing markers between rerouted and held nets, runs/pfu_lane-b0-eco.rst). The top's B0 waits for a routed A0 top.

Figures come from the runs named in the table, whose sign-off runs use parasitics extracted from the routed layout, 5% OCV and both modes (func and shift) at SS, TT and FF. Figures that depend on the memories rest on their typical-only views and are estimates.

| Target | Required | Lane | Center | Top | Run |
|---|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | PASS | FAIL on `clocks` (port skew) | FAIL | lane-signoff-10, center-signoff-7, top-signoff-3 |
| Setup at SS, func | >= 0 at 1.111 ns | +43.5 ps | +3.1 ps | -28.8 ps (1 endpoint) | same |
| Hold at FF | >= 0 | +3.7 ps | +5.9 ps | -12.6 ps (51 endpoints) | same |
| Clock pins | slew <= 60 ps at TT, port registers within 5% of the period | 49.6 ps, 26.1 ps | 51.0 ps, 74.8 ps (miss) | 28.0 ps, 34.0 ps | same |
| Slew, capacitance, port buffers | library limits, a buffer at every port | pass | pass | 42 pins over slew (miss) | same |
| Router violations, DRC, LVS | 0, kit deck, no class beyond a stock block's | 0, pass, pass | 0, pass, pass | 0, pass, 972 open list nets (miss) | same |
| Static IR drop | 1% per partition, 2% top, 3% in all | 0.43% | 0.58% | 0.88% | same |
| Power (workload) | reported | 22.2 mW (estimate) | 40.4 mW (estimate) | 159.5 mW for the unit, clock 5.2 mW of the top's own 14.3 mW (estimate) | same |
| Throughput | >= 0.99 pixels per cycle, at most 8 cycles a frame boundary | 0.9985 at the label port, 7 cycles | | | bench run `test=workload` |
| SLVT share | <= 28% of cells | 0% | 0% | 0.1% (100 cells) | `cell_summary` of the final stage |
| Utilization, routed | lanes 54%, center 52% (+/- 2) | 54.0% | 52.7% | | `scripts/check_floorplan.tcl` on final.odb |
| Outline | 2:1 die, 88,260 to 89,150 um2 | 133.596 x 87.48 um | 83.700 x 186.84 um | 421.20 x 210.60 um, goals pass | top-signoff-3 |
| Cells (synthesized) | lane 20,000, center 20,000, top 10,000 (estimates) | 22,682 | 24,604 | 16,282 | signoff size check |
| Spare cells | 3% of cell area, a spare within 25 um of every flop | 3.08%, 17.4 um | 3.51%, 15.7 um | | `scripts/check_floorplan.tcl` on final.odb |
| Routing layers | partitions M1 to M6, top to M7 with a third of M7 kept free | M6, pass | M6, pass | M7, pass | signoff routing and layer checks |
| Mutants, coverage | 85% of 30 and 70% of 20 in control, 90% of lines and branches | pass | pass | pass | signoff mutants and coverage |
| Scan | every flop on a chain, at most 1,000 a chain, shift through every chain | 8 chains, longest 506, shift pass | 8 chains, longest 785, shift pass | not run on top-route-7 | `scripts/check_floorplan.tcl`, `scripts/scan_shift.sh` |

Open, each in `signoff/pending` with its figure: the center's port skew; the top's routing of the list nets, its scan-output loops (fixed in the flow, not rebuilt), its setup and hold misses and slew; the lane B0's spacing markers; the top's B0; and the project's own flat timing and IR split, not run on a top whose list nets are open.

Known weaknesses of the verification are listed in `doc/verification.rst`, section 3: mutants of the default draws that no test at the ports can kill (top 2, 18, 28, 101, 107 and 108; lane 103 and 104), each with the argument for it. A register read open across `rst_n` can return the value from before the reset when the `clk` side had already answered; the interface document states it so.

## Use

The tools are those installed on the machine: Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Python 3, and the project's sign-off command `signoff`, which the project needs and does not contain. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs on a clean checkout, is

```
make ci
```

It runs `signoff run signoff/pfu_top.toml --only lock,design,bench,mutants,coverage`, the four-state reset check of `pfu_top` in Icarus (`scripts/reset_check.sh`) and its failing run on a copy without one output's reset, the lane flow from synthesis through placement with the flow's own checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan and scan check `scripts/check_floorplan.tcl` and its failing run on a copy with a rotated macro, and `signoff run --early` on every level (the lane on its placed database, the center and the top on their synthesized netlists). It takes about 15 minutes.

Stages of a level: `make <level>-synth`, `-floorplan`, `-pdn`, `-gpl`, `-place`, `-cts`, `-grt` (global route and repair), `-route` (fill and detailed route), `-vtswap` (SLVT twins on late paths of the routed database), `-final` (database, DEF, netlist, SPEF) and `-gds`; `make <partition>-views` writes the abstract LEF and the slow, fast and typical Liberty models from the routed partition. `-utilization` and `-congestion` report on the placement. Stages rerun only when the content of their inputs changes, and `build/` holds every result. A whole sign-off run of a level is `signoff run signoff/<level>.toml --out build/signoff/<level>-full`; the partitions go first, because the top reads their views and GDS. `make signoff` rebuilds every level and runs the command and the project's own checks; `make b0` builds revision B0 by the ECO scripts on A0's databases (`eco.mk`), and `make handoff` gathers the hand-off views of both revisions (`handoff.mk`). `make pfu_top-clock-report` writes the top's insertion delays, delay stages and clock derate by corner.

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
| `signoff/`, `design.json`, `design_b0.json`, `designs/` | sign-off configuration of both revisions, the specification's locked limits, open items |
| `eco/` | B0's RTL and test changes as patches, and the script that applies them to a copy |
| `doc/` | specification, interface, integration notes, verification and design review |
| `runs/` | table of runs, run records, layout pictures |
