Run release-3: make release on the kept build folder
====================================================

Both revisions were judged together by one ``make -j 4 release`` on commit
``b21c14e``, in the environment of CI (an empty ``HOME``, only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT``, ``PDK`` and ``PYTHON_EXE`` set). Unlike
release-2, the build folder was not empty. It was rebuilt from empty on
``7dcc955`` (runs/pfu_top-b0-framing.rst, section 3), and ``make b0`` on
``bf18917`` then made B0's top again by the ECO (top-b0-eco-10). Every stage
is content-stamped, so the three build chains found nothing to build, and
the make ran only the sign-off items and the hand-off folder.

1. What ran
-----------

The same 23 items as in release-2 (runs/release-2.rst, section 1): the
whole sign-off and ``signoff run --release`` of ``pfu_lane``,
``pfu_center``, ``pfu_top``, ``pfu_lane_b0`` and ``pfu_top_b0``, the
four-state reset check, the floorplan and scan check and scan shift on every
A0 level, scan shift on B0's lane and top, the IR split, flat timing in both
modes on A0 and on B0, and the hand-off folder of both revisions.
``signoff/pending`` has no row at ``b21c14e``.

2. Verdicts
-----------

make's table ended ``ALL 23 ITEMS PASS`` and the make exited 0 after 77
minutes (01:37 to 02:54 UTC). The verdicts are copied in
runs/release-3-verdicts.txt:

- SIGNOFF PASS in the whole run and again with ``--release``:
  ``pfu_lane`` and ``pfu_center`` (28 checks passed each), ``pfu_top`` (30),
  ``pfu_lane_b0`` (30, ``frozen`` and ``equiv`` among them) and
  ``pfu_top_b0`` (31). The ``lock`` check found the locked limits and
  passed, and ``record`` passed in every run against runs/signoff.csv as
  committed at ``b21c14e``.
- PASS: every own check of both revisions.

The hand-off folder of both revisions holds 33 files each, and
``sha256sum -c manifest.sha256`` passes in both.

3. Figures
----------

The figures of the whole runs (``build/signoff/LEVEL-full``); the
``--release`` runs gave the same figures::

   Run                  Setup SS   Hold FF   Worst slew SS             Power (estimate)   Wire length
   signoff-pfu_lane     +16.2 ps   +7.8 ps   231.5 ps                  22.3 mW            170,201 um
   signoff-pfu_center   +14.9 ps   +8.4 ps   313.4 ps                  40.4 mW            439,383 um
   signoff-pfu_top      +12.8 ps   +3.6 ps   272.7 ps place6941/A      160.3 mW           472,293 um
   signoff-pfu_lane_b0  +16.1 ps   +7.8 ps   231.5 ps                  22.3 mW            172,608 um
   signoff-pfu_top_b0   +2.7 ps    +4.1 ps   304.5 ps spare_23_476/A   160.4 mW           474,450 um

Flat timing, setup at SS and hold at FF across each revision's levels::

   Item                Mode    Setup SS    Hold FF
   flat-timing-func    func    +8.6 ps     +3.6 ps
   flat-timing-shift   shift   +825.0 ps   +3.6 ps
   flat-timing-b0      func    +2.7 ps     +4.1 ps
   flat-timing-b0      shift   +822.8 ps   +4.1 ps

The A0 figures equal release-2's. B0's top differs from release-2 by the
first-beat framing check and by the ECO of runs/pfu_top-b0-framing.rst,
section 7. Its worst setup path is the reset from ``top_rst_n_reg`` to
``u_hist.clear_address[0]_reg``, whose driver net also feeds the patch. The
top's static IR drop is 0.88% in both revisions, and the IR split puts
every partition instance at most at 0.92% in all (``u_center`` VSS). Power
and IR drop rest on the memories' typical-only views and are estimates.

4. Not run
----------

No build stage ran, so this run repeats the judgement of the files in the
folder and not their making. The making from an empty folder was last shown
for A0 in release-2 and for the current inputs by the rebuild on ``7dcc955``
and ``make b0`` on ``bf18917``, whose ECO gave the same database MD5 sum as
its trial run.
