# Telluride-PFU

Telluride-PFU is the panoptic fusion unit of an automotive segmentation NPU, built in ASAP7 for 900 MHz. For each frame of one of eight cameras it finds the object centers in the NPU's center heatmap (7x7 maximum filter, 32 strongest peaks), gives every pixel its argmax class and, for thing classes, the instance of the center nearest its offset vote, and counts the votes into an instance-by-class histogram whose majority per instance follows the frame's labels as an eight-beat trailer. Pixels enter at one per cycle on a 256-bit AXI4-Stream, heatmap scores on a 64-bit stream, and 16-bit labels leave four per beat on a 64-bit stream.

The unit is three hardened levels: the top `pfu_top` (stream ingress, registers, merge, histogram in two `fakeregfile_128x64`, majority, egress), one center partition `pfu_center` (six `fakeram_256x64` line buffers, peak sort) and four copies of the lane partition `pfu_lane` (two `fakeram7_64x256` tiles each, eight squared-distance units), placed R0, MY, MX and R180 around the center.

<img src="runs/pfu_top-place.png" width="560" alt="pfu_top placed: four lanes around the tall center, ingress column west, histogram and egress column east">

*`pfu_top` after placement (403.92 x 201.96 um), run top-final of runs/runs.csv.*

## Status

The trial netlist stage is closed: the RTL is complete at full size, the testbench passes on it, and every level is synthesized and placed on its designed floorplan with setup met at SS. Nothing is routed yet, so the design is **not signed off**. A whole `signoff run` has been tried only on the lane, where design, bench, coverage, mutants and size passed and every check of the final layout could not run for want of a routed database. Those checks are listed in `signoff/pending` at every level.

Figures below come from commit `cef256f` (the clock-tree rows from commit `1512acd`), from the runs named in the last column. Placement timing is at SS (0.63 V, 100 C) in the func mode with scan flops, clock gates, 5% OCV and 33 ps setup uncertainty, ideal clocks and placement parasitics. Figures that depend on the memories rest on their typical-only views and are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Main clock at SS, setup | 1.111 ns, WNS >= 0 at sign-off | placed: lane +70.0 ps, center +83.9 ps, top +0.4 ps (estimate) | lane-final, center-final, top-final (placement) |
| Hold at FF | >= 0 | after the partitions' clock trees: lane +6.0 ps, center +5.8 ps (estimate, placement parasitics); top not run | lane-clock-tree, center-clock-tree |
| Clock trees | slew <= 60 ps at TT, port registers within 30 ps of the mean | lane 51.1 ps and 20.5 ps, center 52.1 ps and 24.4 ps at SS (estimate); top not built | lane-clock-tree, center-clock-tree |
| Throughput | >= 0.99 pixels per cycle | 1.0000 at the pixel port | bench run `test=workload` |
| SLVT share | <= 28% of cells | 0% at every level | synth-counts |
| Utilization | lanes 54%, center 52% | lane 54.1%, center 52.1% | lane-final, center-final |
| Outline | 2:1 rectangle | 403.92 x 201.96 um | top-final |
| Channels | <= 12 um | 11.88 um | top-final |
| Cells (synthesized) | lane 20,000, center 20,000, top 10,000 (estimates) | lane 22,684, center 24,610, top 16,078 | synth-counts |
| Spare cells | 3% of cell area, a spare within 25 um of every flop | lane 3.5%, center 3.8%, top 4.7%; worst distance 19 to 20 um | lane-final, center-final, top-final |
| Routing layers | partitions M1 to M6, top to M7, a third of M7 reserved | set in the flow; 33.4% of the M7 tracks blocked | top-final (not routed) |
| Static IR drop | 1% per partition, 2% top | not run | |
| Mutants | 85% of 30, 70% of 20 in control | top 93.3% and 85.0%, lane 100% and 85.0% | `signoff --only mutants` |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | `signoff --only coverage` |
| Scan | every flop on a chain, at most 1,000 a chain | every non-spare flop on a chain, longest 785; shift passes on all 24 chains of the three levels | runs/scan-shift.rst |
| Reset, four-state | no control output unknown after reset | none unknown over 419 `clk` cycles | `make check-reset` |

The synthesized total is 131,424 cells against the plan's 110,000: the lanes are 13% above their estimate, the center 23% above and the top's own logic 61% above. The four 704-bit list copies of the center and the majority registers of the top are the main reasons. `NUM_DU` stays at 8, which is nearest to 20,000 cells a lane (4 gives 13,685) and is the only value that runs at one pixel per cycle.

The partitions also have a clock tree (`make pfu_lane-cts pfu_center-cts`), built on the placement with hold repaired at FF; setup after the tree is lane +50.5 ps and center +55.3 ps at SS.

Open, in the order they will be worked: the top's clock tree, balanced against the partitions' views written after their trees; routing, GDS and the whole sign-off run of each level; hold at FF; IR drop; the partitions' typical-corner views for the top's whole run; the scan shift through the partitions' chains from the top; flat timing across the hierarchy; the B0 respin. The two thinnest setup paths at the top (+0.4 ps) are the camera IDs of both input streams, used before their first register in `top_ingress` and `top_list`.

Known weaknesses of the verification, found by reasoning and by the mutant runs:

- The workload figure is measured at the pixel port, where the 128-record rings absorb the frame-boundary cost of a six-frame run (1.0000 there, 0.9973 from the first pixel to the last label beat), so a boundary regression would show only in a much longer run.
- Eight mutants of the default draw were argued unobservable at the ports rather than killed: top 18, 28, 98, 107 and 108, lane 100, 103 and 104 (a reset value that no output shows, a memory clock inverted in a zero-delay simulation, a stale valid bit above the list count, the wake-up delay of the register responder, a width bit above the 11 bits read, a pass counter before the first record, result fields in idle cycles, and a tile conflict that needs two records for one lane within two cycles).
- A register read open across `rst_n` can return the value from before the reset when the `clk` side had already answered; the interface document states it so.
- The top's early sign-off run in CI reads no partition views, because the partitions have no typical-corner Liberty view yet.

## Use

The tools are those installed on the machine: Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Python 3, and the project's sign-off command `signoff`, which the project needs and does not contain. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs on a clean checkout, is

```
make ci
```

It runs `signoff run signoff/pfu_top.toml --only lock,design,bench,mutants`, the four-state reset check of `pfu_top` in Icarus (`scripts/reset_check.sh`) and its failing run on a copy without one output's reset, the lane flow from synthesis through placement with the flow's own checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan and scan check `scripts/check_floorplan.tcl` and its failing run on a copy with a rotated macro, and `signoff run --early` on every level (the lane on its placed database, the center and the top on their synthesized netlists).

Other targets: `make <level>-synth`, `-floorplan`, `-pdn`, `-gpl`, `-place`, `-cts` and `-views` (partitions), `-utilization`, `-congestion` (a map from a global route of the placement), and `make all` for the top through placement. Stages rerun only when the content of their inputs changes. `build/` holds every result.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the three memories and the clock-gate cell |
| `tb/` | self-checking top-level testbench |
| `model/` | executable reference model |
| `tests/cases/` | generated test cases with their generator `gen_cases.py` |
| `constraints/` | SDC by level and mode (func, shift) |
| `flow/` | synthesis script and Tcl flow library, with settings, floorplan, power-grid and placement files per level |
| `scripts/` | the project's own checks |
| `signoff/`, `design.json`, `designs/` | sign-off configuration, the specification's locked limits, open items |
| `doc/` | specification, interface and design review |
| `runs/` | table of runs, run records, layout pictures |
