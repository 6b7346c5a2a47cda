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

5. Rebuilt partitions
---------------------

Both partitions were rebuilt from global placement with the flow changes
that the third runs called for, in a build folder of their own so that the
top kept the views it was built on. Each change and the run that first
carried it is listed below.

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - First run
   * - a buffer at each test port once the chains are stitched, and
       ``scan_en`` and ``test_mode`` released from case analysis for the
       placement repair (lane: 60 buffers in the scan-enable tree)
     - ``7d59137``
     - lane-route-5, center-route-5
   * - clock leaves of at most 16 sinks within 30 um, and 12 ps of hold
       margin at the tree and at global route
     - ``7d59137``
     - lane-route-5, center-route-5
   * - 15 ps more hold uncertainty at the memories' clock pins during the
       repair at global route
     - ``5e29fde``
     - lane-route-6, center-route-6
   * - the scan-enable trees repaired again at global route, with 20% of
       slew margin
     - ``f5592e5``
     - lane-route-7

lane-route-5 ended with hold -3.0 ps at FF on the same tile write-data pin as
before (``hold_record[146]`` to ``wd_in[146]``: +12.0 ps at global route,
-3.0 ps after extraction), which led to the memory margin of ``5e29fde``.
center-route-5 was stopped in detailed routing once that change was made,
and the center was rebuilt from global route.

The table below gives the whole runs. Each was ``signoff run
signoff/<level>.toml`` with ``--record`` (``-j 4`` for lane-signoff-4,
``-j 6`` for the others), from a checkout whose partition flow matched the
database.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-signoff-4 (lane-route-6)
     - lane-signoff-5 (lane-route-7)
     - center-signoff-4 (center-route-6)
   * - setup at SS
     - +40.1 ps
     - +41.9 ps
     - +1.8 ps
   * - hold at FF
     - +7.1 ps
     - +7.4 ps
     - +7.0 ps
   * - clock slew at TT, port skew at SS
     - 47.2 ps, 28.2 ps
     - 47.2 ps, 27.6 ps
     - 57.8 ps, 27.2 ps
   * - IR drop VDD, VSS
     - 0.28%, 0.61%
     - 0.28%, 0.61%
     - 0.38%, 0.34%
   * - slew at SS
     - 26 SE pins over, 338.9 ps
     - 19 SE pins over, 332.5 ps
     - 145 data pins over, 1.034 ns
   * - port buffers
     - pass
     - pass
     - pass
   * - power (workload, memories estimated)
     - 22.1 mW
     - 22.1 mW
     - 40.4 mW
   * - utilization, own script
     - 59.1%
     - 59.2%
     - 55.4%

Every other check passed in all three, DRC and LVS included. Their verdicts
were FAIL only because the pending rows of slack, clocks and ir no longer had
a miss under them. With those rows removed, both were run whole once more on
the same databases (lane-signoff-6 and center-signoff-5, ``-j 6``), with the
same figures::

   SIGNOFF OPEN pfu_lane (not signed off): 25 passed; open: electrical
   SIGNOFF OPEN pfu_center (not signed off): 25 passed; open: electrical

The own scan-shift check passed on lane-route-7 and center-route-6, and the
own floorplan check failed on utilization alone (59.2% and 55.4%).

The lane's remaining slew miss is a branch of its scan-enable tree: a
``BUFx24`` drives 72 SE pins along the record edge (x 0.8 to 27.6 um), and
its own input net carries 89 pins. The estimate at global route showed no
violation there, so the 20% margin of ``f5592e5`` changed little. A tree with
a fanout limit is the next step. The center's slew misses are on data nets
(``u_sort.queue_entry``, ``u_lines.fifo_height``, the list copies). None is
over the limit after the tree, and 23 are after the repair at global route,
for example ``list2_coord[199]_reg/D`` at 1.09 ns, on a placement repair
buffer (``BUFx2``) driving two list copies 47 um apart. A scratch rerun of
that global route without the memory margin (center-grt-margin-0) gave the
same 23 pins, so the margin is not their cause, but it did cost setup there:
-36.9 ps at global route with it, +15.6 ps without. The cause of the
center's slews is not found. The third runs had neither miss.
