pfu_lane routing
================

1. Design
---------

The lane is routed from its clock-tree database by three stages of the flow
library: ``flow/lib/route.tcl`` (global route on M2 to M6 with a 0.25 layer
adjustment, then electrical, setup and hold repair on global-route parasitics
with 10 ps of setup margin and 6 ps of hold margin), ``flow/lib/droute.tcl``
(decap and filler cells of both threshold flavors, then the detailed router)
and ``flow/lib/final.tcl`` (database, DEF, netlist, extraction with the kit's
OpenRCX rules and timing on the extracted parasitics). ``make pfu_lane-gds``
streams the DEF with the kit's cell layouts to ``final.gds``.

2. Pin access of the list pins
------------------------------

The first global route stopped in pin access:

::

   [ERROR DRT-0074] No access point for PIN/list_coord[9].
   ...
   Error: route.tcl, 42 DRT-0074

All 732 list pins on the east edge failed, and no pin on the north edge. The
pin rows were drawn 0.024 um along the edge and 0.048 um into the die for every
edge, which suits the vertical M5 pins of the north and south edges but leaves
the horizontal M4 pins of the east and west edges one track long and two
tracks wide. ``place_pin_row`` now draws east and west pins 0.048 um into the
die and 0.024 um along the edge, and so does the center's list-pin script. Run
lane-route-1 of runs/runs.csv.

3. Tile pin buses
-----------------

The second run routed globally with no overflow (M5 at 5.5% of its
resources), but the detailed router made little progress:

::

   [INFO DRT-0199]   Number of violations = 23463.
   [INFO DRT-0199]   Number of violations = 17174.
   [INFO DRT-0199]   Number of violations = 16386.
   [INFO DRT-0199]   Number of violations = 15892.

The violations that stayed were on the upper layers, where the router has
little else to do, as shown below for the fourth iteration.

::

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      5      0   1454      0    826      0
   Rect Only            0      0      0      0    570      0      0      0      0
   Short                0      2      0      0    287    207   1570    213    237
   eolKeepOut           0      3      3      0   1007      0   7524      0    636

The router's own checker found no violation on the fixed shapes of the
database after global route (``drt::check_drc`` over a tile and over the logic,
0 markers), so the grid and the pins were clean and the wires were the cause.
Each ``fakeram7_64x256`` has 520 connected pins, one on every M4 track of the
lower half of its pin edge. Both tiles stood upright at the same height with
their pin edges facing each other across a 16.2 um channel, so 1,040 nets
met head-on on the same M4 tracks and all had to leave M4 by stacked vias
inside the channel. The run was stopped after the fourth iteration (lane-route-2).

The west tile is now turned R180, which moves its pins to the upper half of its
edge while the east tile keeps them in the lower half (5.7 um of overlap), and
the channel is 21.6 um wide. Both tiles sit on the 2.16 um grid on which their
pins lie on M4 tracks (1.08 um past it for the turned tile). The first
iteration of the next run (lane-route-3) ended at 7,733 violations, mostly on
M2 and M3, with 39 of the M5 kind left, and the second at 787.
