Whole sign-off runs of the partitions
=====================================

1. Runs
-------

Each partition was run whole, in both modes and at SS, TT and FF, on its
routed database, its GDS and its RTL:

::

   signoff run signoff/pfu_lane.toml -j 4 --record --out build/signoff/pfu_lane-full
   signoff run signoff/pfu_center.toml -j 4 --record --out build/signoff/pfu_center-full

The first runs (lane-signoff-1, center-signoff-1) read ``signoff/pending`` as
it stood before any level was routed, so every check that passed failed on
its stale row ("nothing fails under the pending row"). They also found the
spare gates without a supply net:

::

   fail pins: 1692 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_1_7/VDD, ...
   error run: the current of spare_1_7, spare_1_6, spare_1_5 and 843 more cannot be counted, since their supply pins are on no supply net

The spares are dont_touch, which ``global_connect`` passes over. The final
stage now lifts the flag while it connects. The partitions' views were
written again from the new databases and came out byte for byte the same.
The second runs
(lane-signoff-2, center-signoff-2) then judged grid and IR.

2. Results
----------

The table below gives the checks that did not pass in the second runs, apart
from the stale pending rows.

.. list-table::
   :header-rows: 1

   * - Check
     - Lane
     - Center
   * - slack
     - hold at FF -3.7 ps, 5 of 8,517 endpoints (tile write data)
     - hold at FF -8.6 ps, 5 of 12,996 endpoints (``hmin_valid`` into
       ``beat_width``)
   * - electrical
     - ``scan_en`` slew 90 ns at SS on 4,045 pins; 7 scan ports without a
       buffer
     - ``scan_en`` slew 225 ns at SS on 6,376 pins; 5 scan ports without a
       buffer
   * - clocks
     - pass (slew 57.2 ps at TT)
     - slew 77.0 ps at TT on 13 pins; 3 of 2,965 port registers 56.2 ps from
       the mean (limit 55.6 ps)
   * - ir
     - VSS 1.04% (7.29 mV), VDD within 1%
     - pass (0.62%)

Setup at SS was +37.0 ps in the lane and +0.1 ps in the center, against
+37.0 and +23.5 ps in the flow's own report on the same extraction. DRC found
no marker outside the rules that stock blocks break too (12,257 and 16,746 such
markers, not judged), on 36 of the lane's 126 windows. LVS traced every pin to
its net. The workload gave 21.8 mW in the lane and 40.2 mW in the center, of
which 13.1 and 33.3 mW are the memories' own figures (estimates).

3. Causes and next steps
------------------------

``scan_en`` is held at 0 by case analysis in both modes' timing, so neither
``repair_design`` nor ``buffer_ports`` buffers it, and the scan chains are
stitched after ``buffer_ports``, so their end ports meet flops directly. Both
need a buffer tree and port buffers built while case analysis is lifted, in
the placement stage or in an ECO on the routed database. The hold misses are
a few ps past the 6 ps margin that repair at global route kept; an ECO round
of ``repair_timing -hold`` on the extracted database is the usual cure. The
center's clock slew and port skew appeared only after routing (38 ps of
spread at the clock-tree stage, 121 ps after routing). None of these was
changed in this pass.

4. Third runs
-------------

With the pending list of this pass read at their start, both partitions were
run whole once more on the same databases (runs lane-signoff-3 and
center-signoff-3, ``-j 4 --record``). Their verdicts are::

   SIGNOFF OPEN pfu_lane (not signed off): 24 passed; open: ir, slack, electrical
   SIGNOFF OPEN pfu_center (not signed off): 24 passed; open: slack, clocks, electrical

Every figure equals that of the second runs: setup +37.0 and +0.1 ps at SS,
hold -3.7 and -8.6 ps at FF, the lane's VSS drop 1.04%, power 21.8 and
40.2 mW. Their figures are in runs/signoff.csv.
