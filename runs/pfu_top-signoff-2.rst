pfu_top whole sign-off run on the channel clock tree
====================================================

Run top-signoff-2 was ``signoff run signoff/pfu_top.toml -j 6 --record`` on
the routed top of run top-route-4 (``make pfu_top-gds`` on commit
``86e77e6``), with the partitions' views and GDS of runs lane-route-3 and
center-route-2. The checkout was at commit ``5e29fde``, whose top RTL is newer
than that layout, so ``rtl`` compared the layout with RTL that it was not
built from. It ran whole, in 49 minutes, most of them in ``drc``. Verdict::

   SIGNOFF FAIL pfu_top (not signed off): 21 passed; failed: drc, lvs, clocks;
   open: rtl, ir, slack, electrical, levels

``drc``, ``lvs`` and ``clocks`` failed only because their pending rows from
top-signoff-1 no longer had a miss under them. Every one of their items
passed.

1. Results
----------

The table below gives the checks that did not pass, and what changed for
those that did since top-signoff-1.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - drc
     - pass (pending row removed)
     - the kit's deck ran its 258 rules and passed; the GDS holds every wire,
       via, pin and cell of the database. First finished ``drc`` of the top
   * - lvs
     - pass (pending row removed)
     - all five partitions in their places in the GDS streamed by the
       corrected ``flow/lib/gds.py``
   * - clocks
     - pass (pending row removed)
     - port registers at most 40.7 ps from the mean at SS (limit 55.6 ps),
       clock slew 28.4 ps at TT; 225.5 ps off the mean in top-signoff-1
   * - slack
     - open
     - setup -80.5 ps at SS (``count_instance[0]_reg`` to
       ``u_majority.snapshot_column[46]_reg``, 583 endpoints, 19.24 ns in
       all); hold -46.0 ps at FF (``u_majority.best_count[447]_reg`` to
       ``best_count[388]_reg/SI``, 640 endpoints), -26.0 ps at SS
   * - ir
     - open
     - VSS 2.3153% (16.2 mV at the second histogram bank, 398.11, 120.24 um)
       against 2%; 13.6% in top-signoff-1
   * - electrical
     - open
     - ``scan_en`` unbuffered (4,192 pins over at SS, 533.7 ns); ``scan_out[7]``
       and ``test_mode`` without a port buffer
   * - rtl
     - open
     - 13 of 106 outputs and 1,675 of 4,039 registers differ, because the
       layout predates the RTL change of commit ``9711a31``
   * - levels
     - open
     - the partitions' reports predate the same RTL change

2. Diagnosis
------------

Both timing misses come from the clock chains, not from the logic. After the
tree (placement parasitics) the top had setup -14.1 ps and hold +5.7 ps, and
at global route -20.7 ps and +4.9 ps. After detailed routing the first stage
of some chains is three times slower than the others. The capture and launch
clocks of the worst setup path show it (SS, from the run's setup report)::

   52  39.7910  0.0367  0.0279  0.0354 ^ clkbuf_root/Y (BUFx16f_ASAP7_75t_L)
    1   1.8262  0.0198  0.0913  0.1266 ^ clkbuf_chain_36_0/Y (BUFx4_ASAP7_75t_L)
   ...
   52  32.3043  0.0308  0.0240  1.1405 ^ clkbuf_root/Y (BUFx16f_ASAP7_75t_L)
    1   1.1622  0.0133  0.0360  1.1766 ^ clkbuf_chain_9_0/Y (BUFx4_ASAP7_75t_L)

At FF the wire from ``clkbuf_root`` to ``clkbuf_chain_36_0`` alone takes
42.4 ps with 127.5 ps of slew, while the same hop to chain 35 takes 6.8 ps.
All 52 loads of the root net lie within 5.4 um of the root, but the chain
builder stacked every extra delay stage of every chain at the root (about
400 ``BUFx4`` for a latest-to-earliest spread of 348 ps before balancing).
The legalizer spread them into a dense block beside the clock pin, and the
routed root net and first stages detour through it. The balancing had used
placement parasitics, so the routed chains differ by up to 60 ps, which is
both the setup and the hold miss inside ``u_majority``, whose flops hang on
two pieces of the middle east channel fed by different chains.

The histogram banks sit at the far east end of the grid, where the VSS drop
is now 2.3% after the channel straps reach the rail. The top's ``scan_en``
and port-buffer misses are the partitions' old misses, which the flow now
fixes (commits ``7d59137`` and ``f5592e5``) and which the top gets once it
is rebuilt.

3. Fix and its first figures
----------------------------

``flow/pfu_top/clock.tcl`` now spreads every stage of a chain, repeaters and
delay stages alike, evenly along its way through the channels, so that no
block of delay stages forms beside the root. A repeater still starts every
60 um stretch. The placement of top-route-4 was taken through the new tree
and global route on a scratch copy (run top-clk-spread-1, outside make, with
the flow's thread counts). The table below compares it with top-route-4.

.. list-table::
   :header-rows: 1

   * - Run and stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - ``clk`` flop range SS / FF (ps)
     - Partitions against the flops' mean (ps)
   * - top-route-4, tree
     - -14.1
     - +5.7
     - 52.0 / 23.1
     - -28.1 to +0.8
   * - top-clk-spread-1, tree
     - -0.0
     - +4.7
     - 31.4 / 32.4
     - -2.0 to +6.0
   * - top-route-4, global route
     - -20.7 (TNS -48.9), -566.1 before repair
     - +4.9
     - not read
     - not read
   * - top-clk-spread-1, global route
     - -13.0 (TNS -17.8), -134.9 before repair
     - +6.0
     - not read
     - not read

Global route had overflow in its first pass, which its extra iterations
removed, as in top-route-4. Detailed routing of the new tree, where the old
one failed, had not finished when these figures were recorded, and no routed
top with the partitions of the present flow exists.

4. Own checks on the same databases
-----------------------------------

``make signoff-scripts`` ran after top-signoff-2 (run own-checks-2), on the
top of top-route-4 and the partitions of lane-route-3 and center-route-2. The
table below gives its items.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Figure or cause
   * - check-reset, scan-shift of the lane, the center and the top
     - pass
     - every chain of the routed top shifts end to end
   * - floorplan-pfu_center
     - pass
     -
   * - floorplan-pfu_lane
     - fail
     - utilization 57.2% against 54% (+/- 2)
   * - floorplan-pfu_top
     - fail, then pass
     - the check's patterns for ``scan_in[7]`` and ``scan_out[7]`` lost their
       backslashes and matched no port (commit ``198e0ee``); rerun by hand on
       the same database, every item passed, 583 pins on their edges
   * - ir-split
     - fail
     - the lane's own VSS 1.04% against 1%, the top's own VSS 2.315% against
       2%; every partition instance within 3% with the top's share added
       (worst ``u_lane0`` VSS 1.658%)
   * - flat-timing-func
     - fail
     - setup -80.5 ps at SS; hold -83.3 ps at SS and -80.1 ps at FF
       (``u_lane1/res_class`` into ``u_merge.result_word``, whose clock comes
       through ``clkbuf_chain_19_0``, 71.7 ps at FF); 3,784 drivers partly
       without parasitics, the partitions' unbuffered ``scan_en`` nets joined
       to the top's
   * - flat-timing-shift
     - fail
     - the same hold misses

Flat hold is 34 ps worse than the top's hierarchical -46.0 ps. The cause of
the difference was not traced.
