# Telluride-PFU

Telluride-PFU is the panoptic fusion unit of an automotive segmentation NPU, built in ASAP7 for 900 MHz. For each frame of one of eight cameras it finds the object centers in the NPU's center heatmap (7x7 maximum filter, 32 strongest peaks), gives every pixel its argmax class and, for thing classes, the instance of the center nearest its offset vote, and counts the votes into an instance-by-class histogram whose majority per instance follows the frame's labels as an eight-beat trailer. Pixels enter at one per cycle on a 256-bit AXI4-Stream, heatmap scores on a 64-bit stream, and 16-bit labels leave four per beat on a 64-bit stream.

The unit is three hardened levels: the top `pfu_top` (stream ingress, registers, merge, histogram in two `fakeregfile_128x64`, majority, egress), one center partition `pfu_center` (six `fakeram_256x64` line buffers, peak sort) and four copies of the lane partition `pfu_lane` (two `fakeram7_64x256` tiles each, eight squared-distance units), placed R0, MY, MX and R180 around the center.

<img src="runs/pfu_top-final.png" width="560" alt="pfu_top routed: four lanes around the tall center, histogram memories at the east edge, M7 straps over the die">

*The unit routed: `pfu_top` with its four lanes and the center in place (421.20 x 210.60 um), from run release-2 on commit `564272d`.*

## Status

**A0 and B0 are signed off.** A0 is release 1.1, commit `564272d`, and its figures below come from that commit's run release-2: one `make -j 4 release` on a clean checkout with an empty build folder and CI's environment (runs/release-2.rst, verdicts in runs/release-2-verdicts.txt). A0 has not changed since.

B0 has changed since release 1.1: `STATUS.PIX_FRAMING` also reports `pix_tlast` on the first beat of a claimed pixel frame (Telluride-PFU Interface document, section 3.3). B0's top was made again by the ECO on A0's database (runs/pfu_top-b0-framing.rst, ECO run top-b0-eco-10), and the B0 figures below come from run release-3: one `make -j 4 release` on commit `b21c14e` in CI's environment, in a build folder rebuilt from empty on `7dcc955`, with B0 made again by `make b0` on `bf18917` (runs/release-3.rst, verdicts in runs/release-3-verdicts.txt).

- Release-3 ended `ALL 23 ITEMS PASS`: `pfu_lane`, `pfu_center`, `pfu_top`, `pfu_lane_b0` and `pfu_top_b0` give **SIGNOFF PASS** whole and with `--release`, and every own check of both revisions passes. A0's figures equal release-2's.
- B0's runs pass `frozen` (only the LIST_FULL flop `spare_31_645` excepted) and `equiv`. Scan shift through B0's chains and flat timing across B0's levels pass (setup +2.7 ps at SS, hold +4.1 ps at FF). `signoff/pending` is empty.
- The hand-off folder of both revisions is built by `make handoff` (33 files each, listed in its `manifest.sha256`, which `sha256sum -c` checks); release-3 built it again.

Figures come from the runs of release-2 that the table names (`build/signoff/LEVEL-full` of that run). The sign-off runs use parasitics extracted from the routed layout, 5% OCV and both modes (func and shift) at SS, TT and FF. Figures that depend on the memories rest on their typical-only views and are estimates.

| Target | Required | Lane | Center | Top | Run |
|---|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | PASS, PASS with `--release` | PASS, PASS with `--release` | PASS, PASS with `--release` | release-2: signoff-LEVEL, release-LEVEL |
| Setup at SS, func | >= 0 at 1.111 ns | +16.2 ps | +14.9 ps | +12.8 ps | same |
| Hold at FF | >= 0 | +7.8 ps | +8.4 ps | +3.6 ps | same |
| Clock pins | slew <= 60 ps at TT, port registers within 5% of the period | 54.7 ps, 24.3 ps | 52.8 ps, 33.1 ps | 30.8 ps, 22.5 ps | same |
| Slew, capacitance, port buffers | library limits (320 ps on every pin at the top), a buffer at every port | pass, worst 231.5 ps | pass, worst 313.4 ps | pass, worst 272.7 ps | same |
| Router violations, DRC, LVS | 0, kit deck, no class beyond a stock block's | 0, pass, pass | 0, pass, pass | 0, pass, pass | same |
| Static IR drop | 1% per partition, 2% top, 3% in all | 0.42% | 0.47% | 0.88%, at most 0.92% in all | same, `scripts/ir_split.py` (item ir-split) |
| Power (workload) | reported | 22.3 mW (estimate) | 40.4 mW (estimate) | 160.3 mW for the unit (estimate) | same |
| Throughput | >= 0.99 pixels per cycle, at most 8 cycles a frame boundary | 0.9985 at the label port, 7 cycles | | | same, bench check (run `test=workload`) |
| SLVT share | <= 28% of cells | 0% | 0% | 49 of 27,924 placed cells (0.2%) | vtswap stage report of release-2 |
| Utilization, routed | lanes 54%, center 52% (+/- 2) | 54.2% | 52.4% | | `scripts/check_floorplan.tcl` (items floorplan-LEVEL) |
| Outline | 2:1 die, 88,260 to 89,150 um2 | 133.596 x 87.48 um | 83.700 x 186.84 um | 421.20 x 210.60 um, goals pass | signoff-pfu_top |
| Spare cells | 3% of cell area, a spare within 25 um of every flop | pass, 13.5 um | pass, 15.9 um | pass, 17.7 um | `scripts/check_floorplan.tcl` |
| Routing layers | partitions M1 to M6, top to M7 with a third of M7 kept free | M6, pass | M6, pass | M7, 33.4% of M7 tracks kept | sign-off, `scripts/check_floorplan.tcl` |
| Mutants, coverage | 85% of 30 and 70% of 20 in control, 90% of lines and branches | pass | pass | pass | sign-off mutants and coverage |
| Scan | every flop on a chain, at most 1,000 a chain, shift through every chain | 8 chains, longest 506, shift pass | 8 chains, longest 785, shift pass | 8 chains, longest 574, shift pass | `scripts/check_floorplan.tcl`, `scripts/scan_shift.sh` |
| Flat timing | setup and hold >= 0 across the hierarchy | | | setup +8.6 ps at SS, hold +3.6 ps at FF, both modes | `scripts/flat_timing.sh` (items flat-timing-func, -shift) |

The table below gives B0's figures where they differ from A0's, from run release-3 on commit `b21c14e` (the ECO from `make b0` on `bf18917`).

| Target | Required | Lane B0 | Top B0 | Run |
|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | PASS, PASS with `--release` | PASS, PASS with `--release` | release-3: signoff-LEVEL_b0, release-LEVEL_b0 |
| Setup at SS, hold at FF | >= 0 | +16.1 ps, +7.8 ps | +2.7 ps, +4.1 ps | same |
| Base layers, placement, pins, outline and clock tree as A0 | `frozen` passes | pass, nothing excepted | pass, only the LIST_FULL flop `spare_31_645` excepted (its new clock sink) | same |
| Equivalence to the B0 netlist | `equiv` passes | pass | pass | same |
| Slew | 320 ps | pass | pass, worst 304.5 ps (`spare_23_476/A`) | same |
| Spares used | from A0's spares only | 72 | 76 (the new flop and 75 gates and inverters, 9 of them chains of spare inverters as repeaters); 249 nets rerouted | top-b0-eco-10 |
| Power, IR drop | reported, 2% at the top | | 160.4 mW (estimate), 0.88% (estimate) | release-3 |
| Scan shift | every chain | pass | pass | `scripts/scan_shift.sh` (items scan-shift-LEVEL_b0) |
| Flat timing | setup and hold >= 0 | | setup +2.7 ps at SS, hold +4.1 ps at FF, both modes | `scripts/flat_timing.sh` (item flat-timing-b0 of release-3) |

Open: nothing of the sign-off or the own checks. B0's top keeps little setup margin: its worst path, flat and view-based, is the reset from `top_rst_n_reg` to `u_hist.clear_address[0]_reg` (+2.7 ps, +32.3 ps in A0), because the ECO's patch reads the reset at that flop's own output net. The partitions' timing views carry no derate and fold each input's path into a fixed arc for a step at the pin, so the view-based top is optimistic on port paths into a partition; flat timing was up to 53 ps worse than the view-based top on a port group's worst path on release-1's databases (runs/pfu_top-route-19.rst, section 3), and it is flat timing that judges those paths. The comparison was not repeated on release-2's databases. In release-2 the items of A0's top waited for B0's top ECO, because the top's chain writes its state only at its end (runs/release-2.rst, section 5).

Known weaknesses of the verification are listed in `doc/verification.rst`, section 3: mutants of the default draws that no test at the ports can kill (top 2, 18, 28, 101, 107 and 108; lane 103 and 104), each with the argument for it. A register read open across `rst_n` can return the value from before the reset when the `clk` side had already answered; the interface document states it so. On the top's netlist the testbench's scan-input stream reaches only the top's own chains, since the partitions are simulated from RTL there; the partitions' own netlist runs cover theirs.

## Use

The tools are those installed on the machine: Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Python 3, and the project's sign-off command `signoff`, which the project needs and does not contain. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs on a clean checkout, is

```
make ci
```

It runs `signoff run signoff/pfu_top.toml --only lock,design,bench,mutants,coverage`, the four-state reset check of `pfu_top` in Icarus (`scripts/reset_check.sh`) and its failing run on a copy without one output's reset, the lane flow from synthesis through placement with the flow's own checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan and scan check `scripts/check_floorplan.tcl` and its failing run on a copy with a rotated macro, and `signoff run --early` on every level (the lane on its placed database, the center on its global placement, where its scan chains exist, and the top on its synthesized netlist). It takes about 18 minutes.

Stages of a level: `make <level>-synth`, `-floorplan`, `-pdn`, `-gpl`, `-place`, `-cts`, `-grt` (global route and repair), `-route` (fill and detailed route), `-vtswap` (SLVT twins on late paths of the routed database), `-final` (database, DEF, netlist, SPEF) and `-gds`; `make <partition>-views` writes the abstract LEF and the slow, fast and typical Liberty models from the routed partition. `-utilization` and `-congestion` report on the placement. Stages rerun only when the content of their inputs changes, and `build/` holds every result. A whole sign-off run of a level is `signoff run signoff/<level>.toml --out build/signoff/<level>-full`; the partitions go first, because the top reads their views and GDS. `make b0` builds revision B0 by the ECO scripts on A0's databases (`eco.mk`), and `make handoff` gathers the hand-off views of both revisions (`handoff.mk`). `make -j 4 signoff` rebuilds both revisions of every level and runs the whole sign-off of the five configurations (A0's three levels, B0's lane and top) and the project's own checks, each item a rule of its own so that items run side by side (`signoff.mk`); it prints a table of verdicts and fails on anything but PASS. The builds run as three chains, the lane in both revisions, the center, and the top with B0's top ECO, each a make of its own that keeps its job slot from its first stage to its last, so that no sign-off run takes the slot of the longest chain; the top's chain starts at once and waits in its slot for both partitions. `make -j 4 release` adds `signoff run --release` on each configuration, beside the whole run of the same configuration, and the hand-off folder. From an empty build folder on 15 cores, release-2 took 5 hours 17 minutes (runs/release-2.rst). `make pfu_top-clock-report` writes the top's insertion delays, delay stages and clock derate by corner.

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
