Partitions on the outline for RTL freeze
========================================

Both partitions were rebuilt by ``make`` from an empty build folder on the
outline of the specification, section 6.1 (lane 133.596 x 87.48 um, center
83.700 x 186.84 um). The runs below decided the flow changes of commits
``6551caa``, ``5229550``, ``402be19`` and ``ac2eafc``. Figures are from the stage summaries in
``build/<level>/reports`` and from the whole sign-off runs.

1. Test-enable leaves and a name clash
--------------------------------------

Placement now splits the ``scan_en`` and ``test_mode`` pins into leaves of at
most 24 pins within 30 um, each with a ``BUFx4``, before ``repair_design``
builds the tree above them::

   [INFO FLW-0031] scan_en: 4044 pins on 256 leaf buffers      (lane)
   [INFO FLW-0031] scan_en: 6278 pins on 390 leaf buffers      (center)

The first runs (lane-route-8, center-route-7) gave each leaf buffer and its
output net the same name. The databases are legal, but a netlist written from
them is not::

   ERROR: Cannot add cell `\scan_en_leaf_0' because a signal with the same
   name was already created

and the SPEF lost those nets' parasitics (STA-1652 on reading it). Both runs
were dropped. The buffers are now named ``scan_en_leaf_buffer_N``. The
lane's scan-enable misses of lane-signoff-6 are gone: every later lane run
passes ``electrical``.

2. Slew misses of the center
----------------------------

center-route-7 showed the center's slew misses of the first pass at global
route: 25 pins up to 512 ps against 320 ps, on nets that placement repair
buffers drive across the partition (for example ``net10274``, a ``BUFx3``
driving ``list0_coord[292]_reg`` and ``list2_coord[292]_reg``, 108 um of
bounding box). The log shows the cause::

   [INFO RSZ-0034] Found 222 slew violations.
   [INFO RSZ-0038] Inserted 398 buffers in 220 nets.      (remaining 0)
   ...setup repair, hold repair (462 endpoints), incremental global route
   max slew: list2_coord[292]_reg/D  320.00  492.67  -172.67 (VIOLATED)

``repair_design`` had left none. Setup and hold repair and the incremental
route that follows them re-routed those nets: their wire capacitance went
from 18.8 fF (placement estimate) to 56.0 fF, with guides up to M5 and M6
over the line buffers. The global-route stage now repeats electrical and hold
repair on the new routes, up to three passes, until a reroute leaves no
violation. No ``dont_touch`` net or unplaceable buffer was involved.

.. list-table::
   :header-rows: 1

   * - Run
     - Passes
     - Violations after global route
     - Hold at FF (ps)
   * - center-route-7
     - 1
     - 25
     - -1.6
   * - center-route-8
     - 25, then 5, then 0
     - 0
     - +12.0
   * - center-route-9
     - 4, then 0
     - 0
     - +9.1

3. Router patches and a starved row
-----------------------------------

lane-signoff-7 ran on lane-route-9, the first routed lane with the new
``vtswap`` stage. It failed ``routing`` (7,817 M2 minimum-area and 1,836 M3
corner-spacing markers), ``drc`` (9,807 of V1.M2.EN.2), ``lvs`` (five M2
shapes of the database missing from the GDS) and ``ir``::

   fail drop/VSS: 1.2203 % (at most 1), 8.54 mV at clkbuf_0_clk_regs (67.662, 35.64)

The first four came from the stage itself: it extracted parasitics and then
saved the database, and extraction drops the router's patches. Extraction now
runs in a session of its own (``flow/lib/extract.tcl``), which saves only the
SPEF.

The drop sat on one row just below the east tile, where the clock root
buffers were placed. The core M5 straps stopped at the tile's placement halo
(y 35.123 um), so the VSS rail at y 35.64 um had no via to a strap under the
tile and was fed along the row from about 17 um away. The macro grids of
tiles and line buffers now take the halo at the macros' sides only; the
straps end at y 35.663 um and cross that rail.

4. Clock slew and port skew of the center
-----------------------------------------

center-signoff-6 (center-route-9) failed ``clocks`` on slew alone::

   fail slew/func/TT: 79.106 ps (at most 60), list1_coord[284]_reg/CLK; 10 of 6274 pins over

The leaf of those flops, a ``BUFx12f`` with 16 sinks under the clock gate of
list copy 1, spanned 93 um of the east list edge. Six more leaves of the
center spanned 46 to 69 um; the lane's longest leaf is 32.6 um. Two changes
followed, each tried on a routed center:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Clock slew at TT (ps)
     - Port skew at SS (ps)
   * - center-route-9
     - none
     - 79.1 (10 pins over 60)
     - within 55.5
   * - center-route-10
     - tree buffers upsized above 48 ps of estimated slew
     - 86.8 (3 pins, from the stage report)
     - not run
   * - center-route-11
     - leaves longer than 40 um cut into runs of at most 30 um
     - 51.0
     - 74.8 (23 port registers over 55.5)

The cut hangs each new run's buffer on the leaf's parent net after the tree
was balanced, so the runs far from the old leaf buffer arrive later. The 23
late port registers (``list_width``, ``list_height``, ``list_count``,
``list_valid``, ``beat_width[11]``) sit 75 ps after the mean. This is listed
in ``signoff/pending``. The next step is to cut the leaves before the tree
is balanced: give the builder the gated nets' sinks in runs, or balance the
cut runs with the builder's own latency repair.

5. Results
----------

The table below gives the last routed partitions (flow of commit ``ac2eafc``)
and their whole sign-off runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-route-11 (lane-signoff-10)
     - center-route-11 (center-signoff-7)
   * - Verdict
     - SIGNOFF PASS
     - FAIL on ``clocks`` (port skew), all else passed
   * - Utilization, placed / after global route / routed
     - 49.7% / 54.0% / 54.0%
     - 49.5% / 52.7% / 52.7%
   * - Setup at SS, global route / sign-off (ps)
     - +17.9 / +43.5
     - +6.6 / +3.1
   * - Hold at FF, global route / sign-off (ps)
     - +12.0 / +3.7
     - +12.0 / +5.9
   * - Clock-pin slew at TT, port skew at SS (ps)
     - 49.6, 26.1
     - 51.0, 74.8
   * - Static IR drop (worst rail)
     - 0.43%
     - 0.58%
   * - Power in the workload (mW, estimate)
     - 22.2
     - 40.4
   * - SLVT swaps (vtswap stage)
     - 0 (no path below +5 ps)
     - 0
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The scan shift through every chain passes on both routed databases
(``scripts/scan_shift.sh``), and the floorplan check passes on both
(``scripts/check_floorplan.tcl`` on final.odb).
