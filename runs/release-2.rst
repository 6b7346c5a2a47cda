Run release-2: make release on a clean checkout
===============================================

Release 1.1 was built and judged by ``make -j 4 release`` on a clean
checkout of commit ``564272d``, with ``build/`` a link to an empty folder
and the environment of CI (an empty ``HOME``, only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT``, ``PDK`` and ``PYTHON_EXE`` set). The one make built both
revisions of every level from the committed files, ran the whole sign-off
of the five configurations, the project's own checks and ``signoff run
--release`` on each configuration, and gathered the hand-off folder, from
start to end with nothing added by hand: no job slot, no restart and no
file from another build folder.

1. What ran
-----------

``make -j 4 release`` runs the rules of ``signoff.mk``:

- three build chains, each a make of its own that keeps its job slot from
  its first stage to its last: the lane in both revisions (A0's stages,
  views and GDS, B0's tree, synthesis, ECO, views and GDS), the center, and
  the top with B0's top ECO. The top's chain starts with the other two and
  waits in its slot until both have written their state for this make;
- ``signoff run`` whole on ``pfu_lane``, ``pfu_center``, ``pfu_top``,
  ``pfu_lane_b0`` and ``pfu_top_b0`` (items ``signoff-LEVEL``, folders
  ``build/signoff/LEVEL-full``), each top after the whole runs of its
  partitions, whose reports its ``levels`` check reads;
- the own checks: the four-state reset check, the floorplan and scan check
  and scan shift on every A0 level, scan shift on B0's lane and top, the IR
  split, and flat timing in both modes on A0 and on B0;
- ``signoff run --release`` on each of the five configurations (items
  ``release-LEVEL``, folders ``build/signoff/LEVEL-release``);
- the hand-off folder of both revisions.

The ``lock`` check has no locked copy to compare in a clean checkout and is
N/A in every run; the limits are the committed ``signoff/*.limits.toml``,
which every configuration includes. ``signoff/pending`` has no row at
``564272d``.

2. Verdicts
-----------

make's table ended ``ALL 23 ITEMS PASS`` and the make exited 0 after 5
hours 17 minutes (07:10 to 12:27 UTC). The verdicts of all 23 items are
copied in runs/release-2-verdicts.txt:

- SIGNOFF PASS in the whole run and again with ``--release``:
  ``pfu_lane`` and ``pfu_center`` (27 checks passed each), ``pfu_top`` (29),
  ``pfu_lane_b0`` (29, ``frozen`` and ``equiv`` among them) and
  ``pfu_top_b0`` (30, ``frozen``, ``equiv`` and ``crossings`` among them).
  The ``record`` check passed in every run against runs/signoff.csv as
  committed at ``564272d``.
- PASS: the four-state reset check; the floorplan and scan check and scan
  shift on every A0 level; scan shift on B0's lane and top; the IR split;
  flat timing in both modes on A0 (items flat-timing-func, -shift) and on B0
  (flat-timing-b0).

The hand-off folder of both revisions was built (33 files in each,
``manifest.sha256`` included).

3. Figures
----------

The figures of the whole runs (``build/signoff/LEVEL-full``); the
``--release`` runs gave the same figures::

   Run                  Setup SS   Hold FF   Worst slew SS          Power (estimate)   Wire length
   signoff-pfu_lane     +16.2 ps   +7.8 ps   231.5 ps               22.3 mW            170,201 um
   signoff-pfu_center   +14.9 ps   +8.4 ps   313.4 ps               40.4 mW            439,383 um
   signoff-pfu_top      +12.8 ps   +3.6 ps   272.7 ps place6941/A   160.3 mW           472,293 um
   signoff-pfu_lane_b0  +16.1 ps   +7.8 ps   231.5 ps               22.3 mW            172,608 um
   signoff-pfu_top_b0   +12.2 ps   +3.6 ps   272.7 ps place6941/A   160.4 mW           473,550 um

The top's clock reaches its flops with 30.8 ps of slew at TT, and its port
registers lie within 22.5 ps of each other; its static IR drop is 0.88%,
and the IR split puts every partition instance at most at 0.92% in all
(``u_center`` VSS), against 3%. B0's top ECO used 47 of A0's spares, the
new flop on an existing ``clk`` leaf and scan chain and 10 chains of spare
inverters as repeaters among them, rerouted 254 nets and left no router
violation. B0's reroute raised no pin above A0's worst.

Flat timing (``scripts/flat_timing.sh``), in ps::

   Item               Mode   Corner  Setup WNS   Hold WNS
   flat-timing-func   func   slow    +8.6        +8.6
                      func   fast    +171.9      +3.6
   flat-timing-shift  shift  slow    +825.0      +8.6
                      shift  fast    +960.8      +3.6
   flat-timing-b0     func   slow    +6.5        +8.6
                      func   fast    +173.8      +3.6
                      shift  slow    +822.3      +8.6
                      shift  fast    +959.8      +3.6

No endpoint failed, no register pin was unclocked and no driver was left
without parasitics in any of them.

4. Same files as the runs before
--------------------------------

The flow repeats exactly at its pinned thread counts. Every partition file
that release-2 built has the same MD5 sum as the file that the working
build folder had built stage by stage on commit ``22a90ea`` (lane-route-14,
center-route-14, lane-b0-eco-8), so lane-signoff-13, center-signoff-14 and
lane-b0-signoff-7 hold for these files too. The top's database, SPEF and
netlist are those of the scratch run top-route-22 in both revisions (B0's of
top-b0-eco-6). The top's global-route database differs in bytes, as in
release-1, and its log is the same line for line but for run times. The
scratch copy's merged top GDS differs in size (140.81 MB against 141.06 MB);
no run judged that copy's GDS. SPEF files are compared without their
``*DATE`` line.

::

   File                                MD5 (first 8)  Same as
   build/pfu_lane/final.odb            a5d480ae       lane-route-14
   build/pfu_lane/final.gds            bd9406cb       lane-route-14
   build/pfu_lane/final.spef           bdd25794       lane-route-14
   build/pfu_lane/final.v              30a5e3dc       lane-route-14
   build/pfu_lane/pfu_lane.lef         7b93818a       lane-route-14
   build/pfu_lane/pfu_lane_slow.lib    c7e8ab99       lane-route-14
   build/pfu_lane/pfu_lane_typ.lib     f3e47c25       lane-route-14
   build/pfu_lane/pfu_lane_fast.lib    03a425f4       lane-route-14
   build/pfu_center/final.odb          4223c5c1       center-route-14
   build/pfu_center/final.gds          2c8c1c6b       center-route-14
   build/pfu_center/final.spef         a4600303       center-route-14
   build/pfu_center/final.v            3e2aa9d9       center-route-14
   build/pfu_center/pfu_center.lef     2deed6a3       center-route-14
   build/pfu_center/*_slow.lib         b5f658a8       center-route-14
   build/pfu_center/*_typ.lib          5e78822e       center-route-14
   build/pfu_center/*_fast.lib         6179ce7c       center-route-14
   build/b0/pfu_lane/final.odb         3fa62093       lane-b0-eco-8
   build/b0/pfu_lane/final.gds         432308c1       lane-b0-eco-8
   build/b0/pfu_lane/final.spef        196f4d1a       lane-b0-eco-8
   build/pfu_top/cts.odb               c9616371       top-route-20 and -22
   build/pfu_top/final.odb             24069ebe       top-route-22
   build/pfu_top/final.spef            1c1d3bc8       top-route-22
   build/pfu_top/final.v               8ddf6efa       top-route-22
   build/b0/pfu_top/final.odb          1b2dba75       top-b0-eco-6
   build/b0/pfu_top/final.spef         810a8d8c       top-b0-eco-6
   build/b0/pfu_top/final.v            bf8cb895       top-b0-eco-6

5. Stage times and job slots
----------------------------

The run started at 07:10 UTC. Sums of each level's stages from
``build/times.csv``, and the hours and minutes after the start at which
each chain wrote its state:

==================================  ===========  ==========
Chain                               Stage sum    Done after
==================================  ===========  ==========
lane, A0 to GDS and views           46 min       0:46
lane, B0 ECO and views              37 min       1:19
center to GDS and views             98 min       1:38
top to GDS                          114 min      3:30
top, B0 ECO to GDS                  32 min       4:03
==================================  ===========  ==========

The top's chain began its first stage within two minutes of the center's
state, with the partitions' sign-off runs holding the other slots, where in
release-1 the top's first stage would have waited about 25 minutes for a
slot (runs/release-1.rst, section 1). No slot was added and no make was
restarted.

The chains write their state at their end only, and the top's chain ends
with B0's ECO, so the items of A0's top (its whole and ``--release`` runs,
its floorplan check and scan shift, and flat timing of A0) waited for B0's
top ECO as well, 33 minutes after A0's top GDS was written. Splitting the
top's chain in two would start them at A0's GDS; that order has not been
written or run.

6. Recorded figures
-------------------

After the make, ``signoff run --record`` with ``--only
size,slack,power,routing,constrained`` and then with ``--only placement``
renewed the figures of both tops in runs/signoff.csv from the same
databases, in the same checkout (folders ``build/signoff/LEVEL-record`` and
``LEVEL-record-placement``). The rows had come from top-signoff-8 and
top-b0-signoff-4, which missed hold by 1.9 ps; they now read release-2's
setup, hold, power, wire length and cell area (``pfu_top``: +12.8 ps,
+3.6 ps, 160.3 mW, 472,293 um, 3,896.8 um2). The partitions' rows stand, as
their files are the same as those of the runs that wrote them (section 4).
These runs judge nothing beyond release-2's whole runs.

7. Not run
----------

- The comparison of view-based and flat slack by port group
  (runs/pfu_top-route-19.rst, section 3) was made on release-1's databases
  and not repeated on release-2's.
- The kit has no LVS deck: ``lvs`` traced metal and vias to the cells' pins
  and extracted no device, as in every run before.
- The commits that carry this record change the README, the documents,
  the run records, the top's spare maps and picture (copied from this run's
  ``build/``) and the tops' rows of runs/signoff.csv (section 6). The
  ``record`` check reads that file; no run has compared against the new
  rows, which hold release-2's own figures.
