# Telluride-PFU

Telluride-PFU is the panoptic fusion unit of an automotive segmentation NPU, built in ASAP7 for 900 MHz. For each frame of one of eight cameras it finds the object centers in the NPU's center heatmap (7x7 maximum filter, 32 strongest peaks), gives every pixel its argmax class and, for thing classes, the instance of the center nearest its offset vote, and counts the votes into an instance-by-class histogram whose majority per instance follows the frame's labels as an eight-beat trailer. Pixels enter at one per cycle on a 256-bit AXI4-Stream, heatmap scores on a 64-bit stream, and 16-bit labels leave four per beat on a 64-bit stream.

The unit is three hardened levels: the top `pfu_top` (stream ingress, registers, merge, histogram in two `fakeregfile_128x64`, majority, egress), one center partition `pfu_center` (six `fakeram_256x64` line buffers, peak sort) and four copies of the lane partition `pfu_lane` (two `fakeram7_64x256` tiles each, eight squared-distance units), placed R0, MY, MX and R180 around the center.

<img src="runs/pfu_top-final.png" width="560" alt="pfu_top routed: four lanes around the tall center, histogram memories at the east edge, M7 straps over the die">

*The unit routed: `pfu_top` with its four lanes and the center in place (421.20 x 210.60 um), run top-route-20 of runs/runs.csv.*

## Status

The design is **not signed off**. Release 1.0 is commit `6bdb65f`, whose figures come from run release-1 (`make -j 3 release` on a clean checkout of `dc7f2d6`, runs/release-1.rst): it signed off both partitions and B0's lane, and left both tops open on one slew pin (`place6112/A` at 347 ps) and flat timing failing. Commits `8514c74` to `d440d09` change the constraints and the flow on four points. Every level was rebuilt from them stage by stage in the working build folder, the partitions and B0's lane on commit `22a90ea` and the top and B0's top on `b043afc`, and judged by whole sign-off runs with `--record` under the sign-off configuration of `d440d09`, which the figures below come from (runs/pfu_top-route-19.rst). The commit after these builds adds 30 ps of hold margin on the merge's output bank to the top's global route. Its scratch run top-route-22 ends the final stage at +3.6 ps of hold and +11.8 ps of setup. Runs of `slack` and `electrical` alone on it and on B0's ECO of it (top-signoff-9, top-b0-signoff-5) pass slack in both revisions, at +12.8 and +12.2 ps of setup and +3.6 ps of hold, with every pin within the slew limit (worst 272.7 ps), and flat timing on them passes in both modes (own-checks-9 and -10: setup +8.6 and +6.5 ps, hold +3.6 ps); these are not whole sign-off runs (runs/pfu_top-route-19.rst, section 11). Release 1.1, one `make release` from a clean checkout of one commit, has not been run yet. Its commit lists no row in `signoff/pending`, because the rebuilt top is expected to meet hold and a row under which nothing fails is itself a failure; a miss then shows as FAIL and not as OPEN.

- The setup check from the scan inputs is cut in functional mode at every level, and hold stays timed. A scan input reaches only SI pins, which no flop samples while `scan_en` is 0. The testbench drives every `scan_in` bit at random in every run and passes on the RTL and on the netlists (doc/integration.rst, section 6.2).
- The top's global route repairs once more every net that its estimate puts above 200 ps of slew, to 176 ps. Extraction had given these long bus wires up to 1.48 times the estimate on the same layers.
- The ingress flops fed from ports keep 30 ps more hold at the top's global route, and the partitions' scan entry flops 15 ps.
- The flow reads the parasitics ahead of the constraints wherever it reports port paths, as sign-off does.

Verdicts of these builds:

- `pfu_lane` has **SIGNOFF PASS** (lane-signoff-13, on lane-route-14, built on commit `22a90ea`). `pfu_lane_b0` has **SIGNOFF PASS** (lane-b0-signoff-7, on lane-b0-eco-8).
- `pfu_center` has **SIGNOFF PASS** (center-signoff-14, on center-route-14, built on `22a90ea`).
- `pfu_top` gives **SIGNOFF FAIL** on `slack` alone (top-signoff-8, on top-route-20, built on `b043afc`; the two other items it lists are release 1.0's pending rows, under which nothing fails any more). One endpoint misses hold at FF by 1.9 ps, `u_merge.fifo[3][106]_reg`, inside the merge. Every pin is within the 320 ps slew limit, the worst at 292.1 ps, and 27 checks pass, among them setup (+10.4 ps at SS), electrical, routing, DRC, LVS, IR, levels and the outline goals. A rebuild from global route with 30 ps more hold on the merge's output bank, top-route-22, ends the flow's final stage at +3.6 ps of hold and is not signed off yet (runs/pfu_top-route-19.rst, section 8).
- `pfu_top_b0` gives **SIGNOFF FAIL** on `slack` alone in the same way (top-b0-signoff-4, on top-b0-eco-5, B0's ECO on top-route-20): A0's merge endpoint at -1.9 ps of hold, which a metal-only change keeps. `frozen`, `equiv`, crossings, routing, DRC, LVS and IR pass, and the worst pin is A0's at 292.1 ps, so B0's reroute raised no neighbour over the limit.
- Own checks on these builds: floorplan and scan checks at every level, scan shift through every chain of both revisions, and the IR split pass. Flat timing passes setup (+11.5 ps at SS) and misses hold only on the top's merge endpoint above (-1.9 ps at FF, both modes). On B0 it passes setup at +6.6 ps and misses hold on the same endpoint.
- The hand-off folders and the `--release` runs were not built from these commits; release-1 built both for release 1.0.

Figures come from the runs that the table names. The sign-off runs use parasitics extracted from the routed layout, 5% OCV and both modes (func and shift) at SS, TT and FF. Figures that depend on the memories rest on their typical-only views and are estimates.

| Target | Required | Lane | Center | Top | Run |
|---|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | PASS | PASS | FAIL (slack: hold -1.9 ps) | lane-signoff-13, center-signoff-14, top-signoff-8 |
| Setup at SS, func | >= 0 at 1.111 ns | +16.2 ps | +14.9 ps | +10.4 ps | same |
| Hold at FF | >= 0 | +7.8 ps | +8.4 ps | -1.9 ps (miss, one endpoint) | same |
| Clock pins | slew <= 60 ps at TT, port registers within 5% of the period | 54.7 ps, 24.3 ps | 52.8 ps, 33.1 ps | 31.1 ps, 22.5 ps | same |
| Slew, capacitance, port buffers | library limits (320 ps on every pin at the top), a buffer at every port | pass | pass | pass, worst 292.1 ps | same |
| Router violations, DRC, LVS | 0, kit deck, no class beyond a stock block's | 0, pass, pass | 0, pass, pass | 0, pass, pass | same |
| Static IR drop | 1% per partition, 2% top, 3% in all | 0.42% | 0.47% | 0.88%, at most 0.92% in all | same, `scripts/ir_split.py` |
| Power (workload) | reported | 22.3 mW (estimate) | 40.4 mW (estimate) | 160.3 mW for the unit (estimate) | same |
| Throughput | >= 0.99 pixels per cycle, at most 8 cycles a frame boundary | 0.9985 at the label port, 7 cycles | | | same, bench check (run `test=workload`) |
| SLVT share | <= 28% of cells | 0% | 0% | 0.1% | `cell_summary` of the final stage |
| Utilization, routed | lanes 54%, center 52% (+/- 2) | 54.2% | 52.4% | | `scripts/check_floorplan.tcl` on final.odb |
| Outline | 2:1 die, 88,260 to 89,150 um2 | 133.596 x 87.48 um | 83.700 x 186.84 um | 421.20 x 210.60 um, goals pass | top-signoff-8 |
| Spare cells | 3% of cell area, a spare within 25 um of every flop | pass, 13.5 um | pass, 15.9 um | pass, 17.7 um | `scripts/check_floorplan.tcl` |
| Routing layers | partitions M1 to M6, top to M7 with a third of M7 kept free | M6, pass | M6, pass | M7, 33.4% of M7 tracks kept | sign-off, `scripts/check_floorplan.tcl` |
| Mutants, coverage | 85% of 30 and 70% of 20 in control, 90% of lines and branches | pass | pass | pass | sign-off mutants and coverage |
| Scan | every flop on a chain, at most 1,000 a chain, shift through every chain | 8 chains, longest 506, shift pass | 8 chains, longest 785, shift pass | 8 chains, longest 574, shift pass | `scripts/check_floorplan.tcl`, `scripts/scan_shift.sh` |
| Flat timing | setup and hold >= 0 across the hierarchy | | | setup +11.5 ps, hold -1.9 ps at FF (miss, same endpoint) | `scripts/flat_timing.sh` on the runs above |

The table below gives B0's figures where they differ from A0's.

| Target | Required | Lane B0 | Top B0 | Run |
|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | PASS | FAIL (slack: hold -1.9 ps, A0's endpoint) | lane-b0-signoff-7, top-b0-signoff-4 |
| Setup at SS, hold at FF | >= 0 | +16.1 ps, +7.8 ps | +9.1 ps, -1.9 ps | same |
| Base layers, placement, pins, outline as A0 | `frozen` passes | pass | pass (the new flop excepted) | same |
| Equivalence to the B0 netlist | `equiv` passes | pass | pass | same |
| Slew | 320 ps | pass | pass, worst 292.1 ps (A0's pin) | same |
| Spares used | from A0's spares only | 72 | 47 (the new flop and gates, with 10 chains of spare inverters as repeaters) | lane-b0-eco-8, top-b0-eco-5 |
| Scan shift | every chain | pass | pass | `scripts/scan_shift.sh` on both B0 databases |
| Flat timing | setup and hold >= 0 | | setup +6.6 ps, hold -1.9 ps at FF (miss, A0's endpoint) | `scripts/flat_timing.sh` on the B0 runs |

Open at the figures below, and listed in `signoff/pending` until the commit that runs release 1.1: the hold miss in the top's merge, in sign-off and in flat timing, the same endpoint in B0, which B0's ECO keeps as A0 has it. The partitions' timing views carry no derate and fold each input's path into a fixed arc for a step at the pin; flat timing was up to 53 ps worse than the view-based top on a port group's worst path (runs/pfu_top-route-19.rst, section 3), and it is flat timing that judges those paths.

Known weaknesses of the verification are listed in `doc/verification.rst`, section 3: mutants of the default draws that no test at the ports can kill (top 2, 18, 28, 101, 107 and 108; lane 103 and 104), each with the argument for it. A register read open across `rst_n` can return the value from before the reset when the `clk` side had already answered; the interface document states it so. On the top's netlist the testbench's scan-input stream reaches only the top's own chains, since the partitions are simulated from RTL there; the partitions' own netlist runs cover theirs.

## Use

The tools are those installed on the machine: Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Python 3, and the project's sign-off command `signoff`, which the project needs and does not contain. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs on a clean checkout, is

```
make ci
```

It runs `signoff run signoff/pfu_top.toml --only lock,design,bench,mutants,coverage`, the four-state reset check of `pfu_top` in Icarus (`scripts/reset_check.sh`) and its failing run on a copy without one output's reset, the lane flow from synthesis through placement with the flow's own checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan and scan check `scripts/check_floorplan.tcl` and its failing run on a copy with a rotated macro, and `signoff run --early` on every level (the lane on its placed database, the center on its global placement, where its scan chains exist, and the top on its synthesized netlist). It takes about 18 minutes.

Stages of a level: `make <level>-synth`, `-floorplan`, `-pdn`, `-gpl`, `-place`, `-cts`, `-grt` (global route and repair), `-route` (fill and detailed route), `-vtswap` (SLVT twins on late paths of the routed database), `-final` (database, DEF, netlist, SPEF) and `-gds`; `make <partition>-views` writes the abstract LEF and the slow, fast and typical Liberty models from the routed partition. `-utilization` and `-congestion` report on the placement. Stages rerun only when the content of their inputs changes, and `build/` holds every result. A whole sign-off run of a level is `signoff run signoff/<level>.toml --out build/signoff/<level>-full`; the partitions go first, because the top reads their views and GDS. `make b0` builds revision B0 by the ECO scripts on A0's databases (`eco.mk`), and `make handoff` gathers the hand-off views of both revisions (`handoff.mk`). `make -j 4 signoff` rebuilds both revisions of every level and runs the whole sign-off of the five configurations (A0's three levels, B0's lane and top) and the project's own checks, each item a rule of its own so that items run side by side (`signoff.mk`); it prints a table of verdicts and fails on anything but PASS. The builds run as three chains, the lane in both revisions, the center, and the top with B0's top ECO, each a make of its own that keeps its job slot from its first stage to its last, so that no sign-off run takes the slot of the longest chain; the top's chain starts at once and waits in its slot for both partitions. `make -j 4 release` adds `signoff run --release` on each configuration, beside the whole run of the same configuration, and the hand-off folder. From an empty build folder on 15 cores, release-1 had A0's last verdict after 5 hours 20 minutes (runs/release-1.rst). `make pfu_top-clock-report` writes the top's insertion delays, delay stages and clock derate by corner.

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
