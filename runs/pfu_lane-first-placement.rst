pfu_lane first placement
========================

1. Design
---------

The lane is placed in its own frame with both ``fakeram7_64x256`` tiles hung
from the record edge (north). The west tile is mirrored (MY) and the east tile
is in R0, so their pin edges face each other across a 16.2 um channel that
holds the ring's write and read logic. Record pins enter the north edge over
that channel, result and test pins leave further east on the same edge, and
the 731 list pins lie on the east edge at a 0.096 um pitch from 4.03 um up.
Flops are swapped to SDFH scan flops in the floorplan, stitched into eight
chains after global placement, and 3% spare cells are added before repair.

2. Outline
----------

The first outline of 136.35 x 86.13 um was taken from the first synthesis
(3,173 um2 of cells) with an assumed 22% growth for scan, repair, clock tree
and spares. The placement then measured 48.0% utilization. The outline was
narrowed and lowered to 132.192 x 83.16 um, whose height also puts the lane
and center list pins on common M4 tracks in R0 and MX (see the outline
settings). The measured utilization is then 53.7%, against the specification's
54%.

3. Spare coverage
-----------------

With clusters on a 33 um grid, 114 flops were farther than 25 um from a spare
flop (worst 31.4 um), because a 33 um grid leaves points up to 33 um away in
Manhattan distance. The grid was set to 24 um, grid points on the tiles are
dropped, and one more cluster is placed beside every flop that is still more
than 20 um from a spare flop. Fourteen such clusters were added.

4. Supply pins after global placement
-------------------------------------

The CI check on ``gpl.odb`` failed on its first run:

::

   FLW-CHECK FAIL supply_pins_connected 3242 unconnected
   FLW-CHECK FAIL power_grid_VDD PSM-0069
   FLW-CHECK FAIL power_grid_VSS PSM-0069

The port buffers and the repair buffers of timing-driven global placement had
no supply connection, because ``global_connect`` ran only in the power-grid
stage. It now runs again after stitching. The grid check on a global placement
traces the grid and fixed cells only (``-floorplanning``), since the standard
cells are not yet on rows. All checks then passed.

5. Adder structure
------------------

On the final outline the lane placed with only +0.7 ps of slack. The ten worst
paths all ran from the ``square_x`` and ``square_y`` registers of
``lane_distance`` to the ``distance`` registers, through the 32-bit sum of the
two squares, which abc had mapped as a ripple carry of about 20 MAJ cells
(690 ps). Synthesis now maps every adder with a Sklansky prefix carry before
abc. The lane grew by 255 cells and 27 um2, and the same paths gained about
70 ps. The worst paths are still the sum of squares in ``lane_distance``:

::

   70.0 u_distance.g_unit[6].square_y[2]_reg -> distance[221]_reg
   71.0 u_distance.g_unit[3].square_x[2]_reg -> distance[125]_reg
   74.5 u_distance.g_unit[6].square_y[2]_reg -> distance[222]_reg

6. Results
----------

The table below compares the placements.

.. list-table::
   :header-rows: 1

   * - Figure
     - First outline
     - Final outline
     - Prefix adders
   * - Outline (um)
     - 136.35 x 86.13
     - 132.192 x 83.16
     - 132.192 x 83.16
   * - WNS at SS (ps)
     - +6.7
     - +0.7
     - +70.0
   * - TNS (ps)
     - 0
     - 0
     - 0
   * - Cell area (um2)
     - 3,784
     - 3,836
     - 3,866
   * - Utilization
     - 48.0%
     - 53.7%
     - 54.1%
   * - Flops beyond 25 um of a spare
     - not read
     - 0 (worst 20.0 um)
     - 0 (worst 19.4 um)
   * - Global-route overflow
     - not read
     - 0
     - 0

The 33 um spare grid of section 3 ran on the final outline before the gap
clusters were added.

The congestion map below comes from a global route of the final placement
(``make pfu_lane-congestion``), which is not saved. The route ends with no
overflow, M2 at 46.6% and M3 at 31.3% of their resources. The hottest spots
are along the lower edges of the two tiles, where the 256-bit read data of
each tile turns into the tile logic, and in the channel between the tiles.
They are the places to watch once the clock tree and hold buffers are in.

::

   Layer   Resource   Demand   Usage (%)   Overflow
   M2      190149     88586    46.59%      0
   M3      267797     83781    31.29%      0
   M4      206713     55441    26.82%      0

.. image:: pfu_lane-congestion.png

7. B0 readiness
---------------

The placed netlist keeps the whole running-minimum distance register of
``lane_nearest``, the register that the B0 far-center comparator reads in the
cycle that loads ``lane_result``. The 32 scan flops
``u_nearest.running[36:5]_reg`` (``SDFHx1_ASAP7_75t_L``) hold its distance
bits. They were listed from ``build/pfu_lane/place.odb`` by an ``odb`` query
on the instance names.

8. Not checked
--------------

Timing is at SS with ideal clocks and placement parasitics. Hold is reported
from the same slow session only (+2.1 ps) and was not checked at FF. No
routing, DRC or IR analysis was run at this stage.

.. image:: pfu_lane-place.png
