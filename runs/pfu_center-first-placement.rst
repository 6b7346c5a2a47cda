pfu_center first placement
==========================

1. Design
---------

The center is a tall block with its six ``fakeram_256x64`` line buffers in two
columns of three. The west column is mirrored (MY) and the east column is in
R0, so both pin edges face the window logic in the 23 um channel between
them. The four list copies lie in 10.8 um bands along the west and east edges,
each bit level with the list pin of the lane that it faces (lanes 0 and 2
west, 1 and 3 east, upper and lower halves). The heatmap and list handshake
pins use the gap between the two west copies, which faces the mid channel.

2. Outline
----------

The first outline of 81.0 x 178.2 um placed at 55.6% utilization, above the
specification's 52%. The width was raised to 84.348 um, which gives 52.3%,
and 52.1% once synthesis mapped adders with a prefix carry. The height is
fixed by the two lanes and the mid channel beside it.

3. Results
----------

The table below compares the placements.

.. list-table::
   :header-rows: 1

   * - Figure
     - First outline
     - Final outline
     - Prefix adders
   * - Outline (um)
     - 81.0 x 178.2
     - 84.348 x 178.2
     - 84.348 x 178.2
   * - WNS at SS (ps)
     - +131.1
     - +108.9
     - +83.9
   * - TNS (ps)
     - 0
     - 0
     - 0
   * - Cell area (um2)
     - 4,756
     - 4,788
     - 4,766
   * - Utilization
     - 55.6%
     - 52.3%
     - 52.1%
   * - Flops beyond 25 um of a spare
     - not read
     - 0 (worst 18.9 um)
     - 0 (worst 19.8 um)
   * - Global-route overflow
     - 0
     - 0
     - 0

::

   stage                    place
   wns                      83.9 ps
   cells                    35891
   cell_area_um2            4766.3
   utilization_pct          52.1

The worst paths of the last placement run from the input ``hmin_valid``
(60% of the period outside) to the ``beat_width`` and ``beat_height``
registers, which it enables at the center's entry, and then from
``sort_camera`` to ``u_sort.entry_valid`` in ``center_sort`` with 86 ps to
spare. With ripple adders the worst path had been a chain end at
``scan_out[7]`` (+108.9 ps). The entry paths hold no adder, so their loss of
about 25 ps comes from a different placement, and it was not traced further.

On the first outline the global router needed 24 extra iterations and
9 minutes to clear its overflow, with M3 the fullest layer (67% used). On the
wider outline it needed 15, and 11 in the last run, all ending with no
overflow. The line-buffer
channel and the list bands are the places to watch once the clock tree and
hold buffers are in.

4. Congestion
-------------

The congestion map below comes from a global route of the final placement
(``make pfu_center-congestion``), which is not saved. The route ends with no
overflow, but the center is the most crowded level: M3 is at 60.7% and M2 at
50.9% of their resources. The darkest region is the middle of the channel
between the two memory columns, where the six line-buffer outputs meet the
seven-row window and the peak logic, and the bands of the list copies along
the west and east edges come next. This is the first place to widen if
detailed routing of the center does not close.

::

   Layer   Resource   Demand   Usage (%)   Overflow
   M2      258534     131647   50.92%      0
   M3      370673     225103   60.73%      0
   M4      280513     122214   43.57%      0
   M5      315689     145975   46.24%      0
   M6      240652     110501   45.92%      0

.. image:: pfu_center-congestion.png

5. Not checked
--------------

Timing is at SS with ideal clocks and placement parasitics. Hold was not
checked at FF. No routing, DRC or IR analysis was run at this stage.

.. image:: pfu_center-place.png
