Center port skew and scan-enable slew: center-route-12
======================================================

center-signoff-7 on center-route-11 failed ``clocks`` on port skew alone::

   fail port_skew/func/SS/clk: 0.074833 ns (at most 0.05555),
        beat_width[11]_reg/CLK at 0.3348, mean 0.26; 23 of 2963 port registers over

1. Cause
--------

The arrivals on the routed database of center-route-11 (SS, extracted
parasitics) put all 23 late registers on two leaves, ``clkbuf_leaf_14`` and
``clkbuf_leaf_15``, at 350 to 357 ps against a port mean of 278 ps. Both
hang on ``clknet_4_8__leaf_clk_regs``, a ``BUFx12f`` at (29.8, 122.0) um
whose net spanned 33 x 57 um. The cut of long leaves had put two copies on
that net, one of them at (5.1, 154.7) um, 50 um from the leaf that it came
from. Along the path::

   clkbuf_4_8__f_clk_regs/Y     arrival 234.0 ps   slew  44.9 ps
   clkbuf_leaf_15_clk_regs/A    arrival 292.5 ps   slew 177.9 ps
   list_valid_reg/CLK           arrival 350.3 ps   slew  24.9 ps

The tree stage had estimated the port registers within 27.8 ps of their
mean; the stretched net cost the rest once routed.

2. Fix
------

``flow/lib/clock.tcl`` still cuts a leaf longer than 40 um into runs of at
most 30 um, but each run after the first now takes its copy of the leaf
buffer from the net of the same tree and level that lies nearest to the
run, not from the cut leaf's own parent. The lane has no leaf to cut, and
its tree stage gave the same database as before (same checksum of
``cts.odb``).

The run log shows where the copies went::

   [INFO FLW-0046] clkbuf_leaf_15_clk_regs_split_1 fed from clknet_4_10__leaf_clk_regs, 11.93 um from its run
   [INFO FLW-0046] clkbuf_leaf_49_clk_regs_split_1 fed from clknet_4_11__leaf_clk_regs, 0.0 um from its run
   [INFO FLW-0040] 7 clock leaves cut into runs of at most 30 um

center-signoff-8 on the new database passed ``clocks`` (port skew 48.4 ps
against 55.5 ps, clock slew 57.5 ps at TT against 60 ps) and failed
``electrical`` by two pins of one scan-enable branch::

   slew/func/SS 2 pins over; worst scan_en_branch_buffer_52/A 0.3225 ns (at most 0.32),
                scan_en_branch_buffer_49/A 0.321 ns (at most 0.32)

Global route had shown that net 20% under the limit. ``flow/lib/vtswap.tcl``
now gives the driver of every pin over its slew limit at SS its SLVT twin,
with the test ports out of case analysis as in repair; on this database that
was one buffer, and no pin was left over the limit. The lane has no such
pin, and its ``vtswap.odb`` kept its checksum.

3. Results
----------

The table gives the figures before and after. Setup and hold are sign-off's
at SS and FF; memory paths rest on the typical-only views and are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - center-signoff-7 (center-route-11)
     - center-signoff-10 (center-route-12)
   * - port skew at SS
     - 74.8 ps (23 registers over)
     - 48.4 ps
   * - clock slew at TT
     - 51.0 ps
     - 57.5 ps
   * - pins over the slew limit
     - 0
     - 0 (2 before the SLVT swap, center-signoff-8)
   * - setup at SS, func
     - +3.1 ps
     - +6.6 ps
   * - hold at FF
     - +5.9 ps
     - +5.2 ps
   * - IR drop
     - 0.58%
     - 0.54%
   * - utilization (own script, routed)
     - 52.7%
     - 52.5%

center-signoff-9 read ``signoff/pending`` before the center's row was taken
out, and failed only on that row; center-signoff-10 is the same run with the
row gone, and center-signoff-11 the same again with ``--record``, which wrote
its figures to ``runs/signoff.csv``. Both end in ``SIGNOFF PASS pfu_center``.
