Clock structure of the top
==========================

The top's clock reaches five partitions, two histogram memories, the clock
gates and about 4,000 of its own flops in pieces of the channels. Each
partition's own tree is 220 ps (lane) to 263 ps (center) deep at SS, so the
top's own flops must be clocked about as late as the partitions' internal
flops. In top-route-4 every destination had its own chain from the root and
about 400 BUFx4 delay stages padded the early chains. This record gives the
figures of that padding and of the structures tried against it.

1. Where the padding goes
-------------------------

The first balancing round of each run prints the spread of the destinations'
latest arrivals before any delay stage is added::

   [INFO FLW-0027] round 1: latest 499.7 ps, spread 379.9 ps     (top-early-2)
   [INFO FLW-0027] round 1: latest 479.4 ps, spread 359.7 ps     (top-route-5)

The latest destinations are the partitions (their pin plus their own tree)
and, as late as they are, the top's pieces farthest from the root (the north
end of the east column, 400 um of channel away). The spread of 360 to 380 ps
is therefore among the top's own destinations, between the pieces beside the
root and the far ones. A shared delay line after the root, which every
destination but the partitions uses, can take only the delay that all of
them lack: 2 stages in top-early-1, 1 in top-early-2 and none in
top-route-5. Feeding the partitions from an earlier point, or giving them a
shallower tree, moves only the latest target and leaves that spread.

2. Structures measured
----------------------

All runs below share one placement of the top and partition views written
from the partitions' clock-tree databases (scratch runs top-early-1 to -3),
except top-route-5, which ``make`` built on the routed partitions of
lane-route-11 and center-route-10.

.. list-table::
   :header-rows: 1

   * - Run
     - Structure
     - Delay stages (area)
     - Setup / hold after the tree (ps)
     - Setup at global route (ps)
     - Top flops at SS, mean (ps)
   * - top-route-4
     - one chain from the root to each destination
     - about 400
     - -14.1 / +5.7
     - 
     - 
   * - top-early-1
     - chains, shared delay line
     - 229 (23.6 um2)
     - -9.0 / +6.0
     - -38.0
     - 518.3
   * - top-early-2
     - trunks up each column for the top's own destinations, shared line
     - 246 (25.3 um2)
     - -14.3 / +6.0
     - -31.1
     - 493.9
   * - top-early-3
     - as top-early-2, with the stages that every branch of a trunk needs
       moved onto the trunk
     - 190 (19.6 um2)
     - -21.6 / -2.6
     - not run
     - 512.2
   * - top-route-5
     - as top-early-2 (commit ``3ad6aa2``)
     - 254 (25.9 um2)
     - +0.8 / +5.8
     - +10.0
     - 475.3

The trunks were kept. They shorten the top's own tree by 24 ps, cut 90 um2
of cells from the top after the tree, and let two of the top's flops in one
column share the trunk's buffers, so the clock derate no longer counts on
both whole chains. Moving the common stages onto the trunks saved 56 stages
but cost 7 ps of setup and 8.6 ps of hold after the tree, and was not kept.
The remaining delay stages are 0.7% of the top's cell area.

3. The routed top
-----------------

top-route-7 (``make`` on commit ``12d45be``, partitions lane-route-11 and
center-route-11) routed with no router violation. ``make
pfu_top-clock-report`` read it with extracted parasitics, one corner a
session. The insertion delays are given in the table below.

.. list-table::
   :header-rows: 1

   * - Clock sinks
     - SS (ps)
     - FF (ps)
   * - top's own flops, mean (range)
     - 481.4 (458.7 to 513.2)
     - 269.0 (235.0 to 297.6)
   * - u_lane0 / u_lane1 / u_lane2 / u_lane3, pin plus own tree
     - 463.7 / 483.3 / 467.6 / 476.9
     - 232.4 / 254.2 / 221.3 / 231.4
   * - u_center, pin plus own tree
     - 467.6
     - 205.1
   * - delay stages
     - 254 BUFx4, 25.9 um2
     - 

In the whole run top-signoff-3 the clock takes 5.17 mW of the top's own
14.3 mW in the workload (the partitions' 145.1 mW aside), 36%; the delay
stages are 254 of the top's cells.

The worst paths at each corner and the clock derate on their unshared clock
paths (5% on launch and capture, less the reconvergence credit) are these::

   startpoint                   endpoint                  slack  launch capture credit  ocv
   u_lane0                      scan_out[16]              -39.6   255.6   470.9    0.0  37.0   (SS)
   u_ingress.fresh_in_head_reg  u_ingress.heat_row[10]     11.8   493.4   409.5    8.5  36.5   (SS)
   u_merge.result_word[2][7]    u_merge.fifo[2][119]      -12.6   237.7   342.8   -4.2  24.6   (FF, hold)
   u_merge.result_word[3][14]   u_merge.fifo[3][110]       -7.7   235.3   330.1   -4.2  23.9   (FF, hold)

The two flops of a ``u_merge`` hold path share only the root: the derate on
their separate chains costs 24 ps, and their chains, balanced at SS, arrive
105 ps apart at FF. Trunks reach only the pieces of one column, and the merge
spans two of them. Balancing each chain at FF as well as SS, or one trunk for
the merge and egress, is the next change to try; the top's hold margin in
routing (6 ps, half the partitions') is the other.

The only setup miss is the lane 0 scan chain's end at ``scan_out[16]`` in the
functional mode (-39.6 ps, one endpoint): the chain leaves lane 0 at its
north-west corner and crosses the die to the south edge within half a
period. Ending each chain on a flop of the top near its port would leave the
crossing a whole period.
