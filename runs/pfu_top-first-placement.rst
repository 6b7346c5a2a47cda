pfu_top first placement
=======================

1. Design
---------

The top is a 403.92 x 201.96 um die (2:1). The lanes are placed R0 (NW), MY
(NE), MX (SW) and R180 (SE) around the center, with 11.88 um channels between
every pair and along the north and south edges. The west column (12.96 um)
takes both stream ingresses under the ``pix_*`` and ``hm_*`` pins, and the east
column (18.47 um) takes the register file under the ``reg_*`` pins, the merge,
the two ``fakeregfile_128x64`` banks against the east edge with their pins
facing the column, the majority and the label egress under the ``lbl_*`` pins.
Clocks, resets and scan pins are on the south edge. Bands of 3.2 um in every
9.6 um of M7 are blocked for the SoC, and the M7 straps of the grid (0.544 um,
VDD and VSS alternating) sit in the middle of the free bands.

The partitions enter as views written from their placed databases, an abstract
LEF and a Liberty model for each corner, each corner in its own session.

2. Partition clock latency
--------------------------

The first top placement read every path into a partition as 2 ns short:

::

   u_center/clk (pfu_center)
              -2168.4 -1090.4   macro clock tree delay
              -1952.4   slack (VIOLATED)

The views were written from the placement, whose clock is a single net to
3,500 flops, and the timing model took that net's delay as the clock latency.
The views session now builds a clock tree of its own (M5 wire model, BUFx4 to
BUFx12f) that is never saved, so that the models carry a latency close to the
final one. Hold at the top after global placement then read -4.5 ps
instead of -2,022 ps.

3. Global placement
-------------------

With the routability mode on, global placement inflated the top's 3,500 um2
of cells by 110% over its wide channels and stopped:

::

   [INFO GPL-1012] Total routability artificial inflation: 3844.60 (+110.67%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The top is now placed in timing-driven mode only. Its channels and columns
leave 83% of the rows free.

4. Results
----------

The table below gives the top after global placement and after repair and
legal placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement
     - Placement
   * - WNS at SS (ps)
     - -76.8
     - +0.4
   * - TNS (ps)
     - -35,792.7
     - 0
   * - Hold at SS, ideal clocks (ps)
     - -4.5
     - -4.6
   * - Cells
     - 24,728
     - 26,573
   * - Utilization
     - 15.8%
     - 16.7%
   * - Global-route overflow
     - not run
     - 0

The worst paths after placement are listed below by unit.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Path
     - Unit
   * - +0.4
     - ``hm_tid[0]`` to ``u_ingress.heat_head[88]``
     - ``top_ingress``
   * - +2.4
     - ``scan_in[24]`` to ``u_lane1``
     - top wire to a partition
   * - +2.6
     - ``count_instance[0]`` to ``u_majority.best_count[647]``
     - ``top_majority``

The ingress path leaves the 445 ps budget of the west edge through about five
gates and a fanout of 25 before its first register, so the camera ID
(``hm_tid``) is used before it is registered in ``top_ingress``. Registering it
once on entry would give it most of a cycle. In an earlier top run the same
held for ``pix_tid`` into ``u_list.claimed_map`` in ``top_list`` (+2.4 ps).
Before repair the worst path was a chain end at ``scan_out[6]`` (-76.8 ps),
because the last flop of that chain sits in the east column and the pin on the
south edge.

The global router needed 17 extra iterations and ended with no overflow. It
used 0.6% of the M7 resources that the bands leave, so the SoC's third of M7
stays free.

The congestion map below comes from a global route of the final placement
(``make pfu_top-congestion``), which is not saved. The partitions block their
own area, so the map shows only the channels and columns, which route with no
overflow. The north and south channels, the mid channels and the strip of the
east column beside the histogram memories are the fullest places, as the
record bus, the lane results and the list wiring meet there. M4 carries most
of the demand (42% of the resources left by the partitions).

::

   Layer   Resource   Demand   Usage (%)   Overflow
   M2      592567     202812   34.23%      0
   M3      759874     165858   21.83%      0
   M4      586823     248321   42.32%      0
   M5      566855      59475   10.49%      0
   M6      372258     104115   27.97%      0
   M7      231904       1353    0.58%      0

.. image:: pfu_top-congestion.png

5. B0 readiness
---------------

The read-data path of the reserved ``STATUS`` bit 7 is present in the placed
netlist. Its hold register ``response_data[7]_reg`` (``SDFHx1_ASAP7_75t_L``)
is loaded through the read multiplexer that also carries ``THRESHOLD`` bit 7
(``threshold[7]_reg``) and ``FRAME_COUNT`` bit 7. Both registers were listed
from ``build/pfu_top/place.odb`` by an ``odb`` query on the instance names.

6. Not checked
--------------

Timing is at SS with ideal clocks at the top, placement parasitics, and
partition models from an estimated tree. Hold was not checked at FF. No
routing, DRC or IR analysis was run at this stage. The partitions' scan chains
are stitched inside each partition, and the top's own eight chains were
stitched by clock domain (seven on ``clk``, one on ``reg_clk``).

.. image:: pfu_top-place.png
