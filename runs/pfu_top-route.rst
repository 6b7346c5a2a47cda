pfu_top routing
===============

1. Pin access of the partitions
-------------------------------

The top's first global route (top-route-1), on the clock-tree database built
against the routed partitions' views, stopped in pin access:

::

   [ERROR DRT-0073] No access point for u_center/clk (pfu_center).
   [ERROR DRT-0073] No access point for u_lane0/list_coord[0] (pfu_lane).
   [ERROR DRT-0073] No access point for u_lane2/list_coord[0] (pfu_lane).
   [ERROR DRT-0073] No access point for u_lane3/clk (pfu_lane).
   [ERROR DRT-0073] No access point for u_lane1/clk (pfu_lane).

A partition's pins lie on its own tracks (M4 at 0.012 + k x 0.048 um in y,
M5 at 0.012 + k x 0.048 um in x, from its origin). In the top they land on the
top's tracks only where the partition's origin, or its far edge when the
partition is mirrored, is a whole number of pitches from the top's track
origin. None of the five partitions was, as the table below shows, so every
pin sat between the top's tracks and the router found access to most of them
only off the tracks, and to these six not at all.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - M5 pins off the top's tracks (um)
     - M4 pins off the top's tracks (um)
   * - ``u_lane0``
     - R0
     - 0
     - 0.024
   * - ``u_lane1``
     - MY
     - 0.036
     - 0.024
   * - ``u_lane2``
     - MX
     - 0
     - 0.024
   * - ``u_lane3``
     - R180
     - 0.036
     - 0.024
   * - ``u_center``
     - R0
     - 0.024
     - 0.024

The top's floorplan now moves each partition up and right to the nearest
track of the top, found from one M5 and one M4 pin of the partition
(``FLW-0025`` in the floorplan log). Every partition moves 0.024 um in y, so the
list pins of the lanes and the center stay level, and the channels become
11.856 to 11.904 um wide. The two histogram memories, whose pins are 0.024 um
squares, are placed on the 2.16 um grid for the same reason.

2. Second run
-------------

The second run (top-route-2) started from the floorplan with the moved
partitions, the register port's clock, reset and scan chain 7 on the north
edge, and the camera IDs registered at entry. After the clock tree it met
setup by +1.9 ps and hold by +0.1 ps on placement parasitics; the ``reg_clk``
flops were within 7.1 ps of each other with 21.2 ps of slew. Its global route
had no overflow (M4 42.4%, M7 1.4% of what the SoC's bands leave). On
global-route parasitics, repair found setup at -355 ps on the record bus into
``u_lane1`` (-217 ps after repair) and 2,520 hold endpoints, the worst
-275.5 ps on a scan input.
Hold repair had not finished its first pass after 40 minutes, and the run was
stopped. At the tree stage, on placement parasitics, the same database had no
hold miss beyond the repaired margin, so the estimate of global routing is
suspect. The top now skips hold repair at global route
(``route_hold_margin off``) and leaves hold to the extracted database
(run top-route-3).

3. Third run
------------

Run top-route-3 repaired setup at global route and left hold alone. Its
detailed route ended with 0 violations, and on the flow's own extraction
(``flow/lib/final.tcl``, slow and fast corners) setup was -331.8 ps
(TNS -11212 ps) and hold -259.1 ps. The worst setup paths
run into the record pins of ``u_lane1`` (``north_data[49]_reg`` to
``u_lane1/rec_data[49]``, -331.8 ps), whose wires the global route had
already estimated at over 1 ns, and from the second histogram bank into
``count_value`` (-156.6 ps). The worst hold paths, left unrepaired, run from
``scan_in[3]`` into ``end_map[7]_reg`` (-259.1 ps) and into the second bank's
write data (-246.0 ps), where the bank's clock chain and the top's tree
disagree. The top's
whole sign-off run has not been made on this database.

