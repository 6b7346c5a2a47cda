Runs top-b0-eco-7 to -10: PIX_FRAMING on the first beat in B0
=============================================================

1. Cause
--------

A claimed pixel frame of W x H beats must set ``STATUS.PIX_FRAMING`` when
``pix_tlast`` comes on any beat but the last. The ingress accepts a frame's
first beat while idle and runs the next cycle, the claim cycle, as the
frame. The beat's ``pix_tlast`` is held in ``first_last``, which only ended
a dropped frame of another camera. The framing check of the frame state
looks only at a beat accepted in that cycle, so ``pix_tlast`` on beat 0 of a
claimed frame set nothing. Beat 0 is never the last beat, because W is at
least 8. The other checks of a frame's beats do not apply to beat 0: it
must carry ``pix_tuser``, and its camera is compared in the claim cycle.

A0 is frozen, so the check goes into B0 only: the RTL patch sets the bit in
the claim cycle when the frame's camera matched and ``first_last`` is set,
and the top's metal-only ECO builds that term on A0's spare cells.

2. Test
-------

B0's test patch adds a framing fault to the ``framing`` run: ``pix_tlast``
on beat 0 and on the last beat of a claimed frame, which must read
``STATUS`` 0x0000_0002. The run's fault rotation puts it on frame 10 (8 x 8
pixels, camera 7). Verilator, B0 tree with and without the RTL change::

   without:  FAIL cycle 2834: STATUS after frame 10 (fault 7): expected 00000002 with LIST_FULL 0, read 00000000
             BENCH FAIL
   with:     BENCH PASS

All twelve bench runs of ``design_b0.json`` pass with the change, and
sign-off's ``bench``, ``coverage`` and ``mutants`` pass on the B0 top
(run b0-bench-1, before the layout; mutant survivors 2, 18, 28 and 101, as
in A0's draw). The dropped frame of the ``framing`` case with one beat that
carries both ``pix_tuser`` and ``pix_tlast`` still reads only ``CAMERA``.

3. Build folder
---------------

The build folder was empty, so both revisions were rebuilt from the
committed files on commit ``7dcc955``, whose A0 inputs are those of
release 1.1. The flow repeated exactly. The MD5 sums of every lane file, the
B0 lane's database, GDS and SPEF, the top's ``cts.odb`` and ``final.odb``,
and the center's GDS, netlist, SPEF, LEF and Liberty views equal those that
runs/release-2.rst lists. Only the center's ``final.odb`` differs in bytes
(``c755269c`` against ``4223c5c1``). A0's whole runs passed again on these
files: ``pfu_lane``, ``pfu_center`` and ``pfu_top`` SIGNOFF PASS (top setup
+12.8 ps at SS, hold +3.6 ps at FF, 160.3 mW, an estimate), with the
floorplan check, scan shift, the IR split and flat timing in both modes
(setup +8.6 ps, hold +3.6 ps).

4. ECO
------

The patch compares A0's routed database with B0's synthesis as before, and
finds the three expected endpoints: ``response_data[7]_reg/D`` and the new
``u_regs.list_full_reg`` for ``LIST_FULL``, and ``u_regs.status[1]_reg/D``.
The cut found no A0 net equal to the old set term of bit 1, so the mapped
patch rebuilds bit 1's next state from nine A0 nets, on seven spare gates.

Run top-b0-eco-7 stopped in detailed routing::

   [INFO FLW-0041] 566 nets routed (369 of them crossing spares in use), 29735 nets held
   [ERROR DRT-1231] Pin u_egress.fifo\[1\]\[44\]_reg/SI does not have access point

The repeater search had sent two branches of 48.5 and 44.7 um, in the north
channel beside the center, round lane 1 through 18 and 16 inverters, since
the inverters near them were in use and the search priced a hop by the
fourth power of its length. Those chains put spares in use among the egress
flops of the east column, where nets crossing them are routed again, and
one flop's SI pin was left without access.

The search now stays near the direct way (a spare takes part only while its
way from driver to far loads is at most three times the direct distance, or
that plus 120 um, doubled once before the bound is dropped), never takes a
spare twice on one way, and wires a branch of up to 60 um directly unless a
chain costs less than that wire and two inverters.

Run top-b0-eco-8 routed with no violation (82 spares, 10 chains, 398 nets
rerouted), and its whole sign-off run (top-b0-signoff-6, stopped after the
result below) passed ``frozen``, ``equiv``, ``slack`` and 20 more checks but
failed ``electrical`` on one pin::

   fail slew/func/SS: 1 pins over; worst spare_20_404/A2 0.6369 ns (at most 0.32)

The chain of ``net5664`` took two inverters beside its driver, east of the
center, and left a final leg of 92 um to the framing gate ``spare_20_404``
west of it. The search measured that leg straight across the center, while
the router had to take it round. Every hop and the final leg are now
measured with the way round any partition that lies across the straight
path. On the same database the branch goes round the center through six
inverters, and one more short branch is wired directly.

Run top-b0-eco-9 routed with no violation in 18 minutes::

   renamed_registers        3
   changed_endpoints        3
   spares_used              84
   repeater_chains          9
   nets_rerouted            403
   router_violations        0

   endpoint                 A0 setup SS  A0 hold FF  B0 setup SS  B0 hold FF
   response_data[7]_reg/D   368.3 ps     29.4 ps     279.8 ps     40.0 ps
   u_regs.status[1]_reg/D   232.3 ps     42.3 ps     141.4 ps     47.4 ps
   u_regs.list_full_reg/D   (new)                    384.2 ps     43.6 ps

``LIST_FULL`` takes ``spare_31_645`` on the leaf
``clknet_4_8_0_clk_region_vcE_3`` and joins chain 3 at place 64 (574 to 575
flops), as before. Four branches of 44.7 to 51.7 um are wired without a
chain. The spare map runs/pfu_top-spares-b0.csv is regenerated from this
database.

5. Frozen check
---------------

The ``[frozen]`` table of ``pfu_top_b0`` excepted every spare (``spare_*``),
which the check applies to every kept item, so a moved or resized spare
would have passed. A run of the check alone on top-b0-eco-8 with no
exception printed the one change::

   pass base_layers: 0 changes
   pass placement: 0 changes
   pass pins: 0 changes
   pass outline: 0 changes
   fail clock_tree: 1 changes: spare_31_645 (was on spare_31_645_7652.L, is on clkbuf_4_8_0_clk_region_vcE_3.Y)

The exception now names ``spare_31_645`` alone. In top-b0-signoff-7 the
check passes with 0 changes to base layers, placement, pins, outline and
the clock tree beside that flop, and no exception name left unmatched.

6. Sign-off
-----------

Commit ``e2d9c46``; build folder rebuilt from empty (section 3).

=========================  =====================  =====================
Item                       release-2 (B0)         e2d9c46 (B0)
=========================  =====================  =====================
pfu_top_b0 whole           PASS                   PASS (top-b0-signoff-7)
pfu_top_b0 ``--release``   PASS                   PASS (top-b0-signoff-8)
pfu_lane_b0 whole          PASS                   PASS (lane-b0-signoff-8)
pfu_lane_b0 ``--release``  PASS                   PASS (lane-b0-signoff-9)
Top setup SS, hold FF      +12.2 ps, +3.6 ps      +0.2 ps, +4.0 ps
Worst slew                 272.7 ps               286.4 ps
Spares used, chains        47, 10                 84, 9
Nets rerouted (ECO)        254                    403
Scan shift, top B0         PASS                   PASS
Flat timing B0, func SS    +6.5 ps                **-0.1 ps**
Flat timing B0, hold FF    +3.6 ps                +4.0 ps
=========================  =====================  =====================

The top's worst setup path in the view-based run is ``top_rst_n_reg`` to
``u_hist.clear_address[0]_reg`` (+0.2 ps), whose reset net feeds the patch
of bit 1. The ``record`` check passed against runs/signoff.csv, and the
``pfu_top_b0`` rows were renewed afterwards (top-b0-signoff-9) by ``signoff run --record --only
size,slack,power,routing,constrained`` on the same database.

Flat timing (``scripts/flat_timing.sh func shift`` on lane-b0-signoff-8,
center-signoff-15 and top-b0-signoff-7)::

   mode   corner    setup WNS    setup TNS  failing     hold WNS     hold TNS  failing
   func   slow           -0.1         -0.1        1          9.1          0.0        0
   func   fast          171.3          0.0        0          4.0          0.0        0
   shift  slow          822.4          0.0        0          9.1          0.0        0
   shift  fast          959.8          0.0        0          4.0          0.0        0
   FLAT TIMING FAIL

The failing path runs from ``u_lane1/u_tiles.tile_output[0][289]_reg``
through ``u_lane1/scan_out[0]`` and the top's buffers ``place6930``,
``place6929`` and ``output452`` to the port ``scan_out[24]``, +9.9 ps in A0.
None of its top nets was rerouted, but ``net7239``, a long net of the same
channel east of the center, has M2 wiring over ``spare_27_567``, an inverter
of the 14-stage chain of ``eco_net_8``, so it was routed again, beside
``net6930``. Its coupling to ``net6930`` rose from 0 to 3.2 fF at SS
(2.3 to 5.4 fF in all), and the stage from ``place6930`` to ``place6929``
from 53.3 to 62.2 ps. Section 7 gives the change that followed.

7. Nets released round spares (top-b0-eco-10)
---------------------------------------------

The ECO routes again every A0 net whose M1 or M2 wiring lies over a spare in
use, since held there it left shorts at the spare's new pins. In
top-b0-eco-9 that test took the spare's outline plus 0.1 um on every side,
and released 255 nets. ``net7239`` has no wiring over ``spare_27_567``
itself. Its nearest shapes are an M2 jog and its via 31 to 54 nm above the
spare's row, in the next row, and an M3 wire, which the test does not count.

A chain search that charged each free inverter four more for every A0 net
over it, in a run without routing, still took ``spare_27_567``: with the
0.1 um margin every spare lay under its own tie net, and 816 of the free
spares under other wiring as well, so the charge hardly told them apart.

The top's ECO now releases only the nets over a used spare's own outline
(``eco::route_changed`` takes the margin as an argument, and the lane keeps
0.1 um), and the repeater search charges four more, the cost of a 42 um hop
instead of 30 um, for a free inverter under A0 wiring on M1 or M2, tie nets
aside. Two trials on the same A0 database told the two parts apart, judged
by a view-based timing run of each routed result against A0's:

=================  ======  ======  ========  ========  ======  ============  ===============
Run                Margin  Charge  Released  Rerouted  Spares  scan_out[24]  Endpoints worse
                                                                             by over 1 ps
=================  ======  ======  ========  ========  ======  ============  ===============
A0 (top-route-23)                                               +12.0 ps
top-b0-eco-9       0.1 um  none    255       403       84      +2.3 ps       2,621
top-b0-trial-6     0       none    136       284       84      +10.0 ps      2,357
top-b0-trial-5     0       4       110       249       76      +9.4 ps       1,108
=================  ======  ======  ========  ========  ======  ============  ===============

Both trials routed with no violation. Trial 5, with fewer nets disturbed, is
the committed script (``bf18917``), and ``make b0`` on that commit built it
again as top-b0-eco-10, with the same database MD5 sum (``04ae8028``). B0's
lane ECO ran again, because its script library changed, and gave the same
database. The eco-10 summary::

   [INFO FLW-0056] 681 free spares lie under A0 wiring on M1 or M2
   [INFO FLW-0041] 249 nets routed (110 of them crossing spares in use), 30010 nets held
   spares_used              76
   repeater_chains          9
   router_violations        0

   endpoint                 A0 setup SS  A0 hold FF  B0 setup SS  B0 hold FF
   response_data[7]_reg/D   368.3 ps     29.4 ps     272.8 ps     40.1 ps
   u_regs.status[1]_reg/D   232.3 ps     42.3 ps     166.6 ps     47.7 ps
   u_regs.list_full_reg/D   (new)                    345.4 ps     56.9 ps

The chains of ``eco_net_6`` and ``eco_net_8`` now take 12 inverters each
instead of 14, and neither takes ``spare_27_567``. ``LIST_FULL`` keeps
``spare_31_645`` on the same leaf and chain place.

Sign-off on commit ``bf18917`` (same build folder, items run one by one
with ``signoff.mk``'s commands):

=========================  =====================  =====================
Item                       top-b0-eco-9           top-b0-eco-10
=========================  =====================  =====================
pfu_top_b0 whole           PASS                   PASS (top-b0-signoff-10)
pfu_top_b0 ``--release``   PASS                   PASS (top-b0-signoff-11)
Top setup SS, hold FF      +0.2 ps, +4.0 ps       +2.7 ps, +4.1 ps
Worst slew                 286.4 ps               304.5 ps (``spare_23_476/A``)
Frozen                     pass, 1 excepted       pass, 0 changes beside the exception
Power, IR drop             160.4 mW, 0.88%        160.4 mW, 0.88% (estimates)
Scan shift, top B0         PASS                   PASS (own-checks-13)
Flat timing B0, func SS    **-0.1 ps**            +2.7 ps (own-checks-13)
Flat timing B0, hold FF    +4.0 ps                +4.1 ps
=========================  =====================  =====================

Flat timing (``scripts/flat_timing.sh func shift`` on lane-b0-signoff-8,
center-signoff-15 and top-b0-signoff-10)::

   mode   corner    setup WNS    setup TNS  failing     hold WNS     hold TNS  failing
   func   slow            2.7          0.0        0          9.4          0.0        0
   func   fast          173.2          0.0        0          4.1          0.0        0
   shift  slow          822.8          0.0        0          9.4          0.0        0
   shift  fast          960.0          0.0        0          4.1          0.0        0
   FLAT TIMING PASS

The port ``scan_out[24]`` now has +7.4 ps flat (+9.9 ps in A0). The worst
setup path, flat and view-based alike, is ``top_rst_n_reg`` to
``u_hist.clear_address[0]_reg`` at +2.7 ps (+32.3 ps in A0). The patch of
``STATUS`` bit 1 reads the reset at ``top_rst_n_reg``'s own output net,
which the cut chose as the copy nearest the patch, and the branch to the
AOI gate ``spare_20_403`` raised that net from 5.5 to 8.7 fF at SS. A
buffered copy of the reset would spare that path; the cut's choice was left
as it is. The ``pfu_top_b0`` rows of runs/signoff.csv were renewed by
``signoff run --record --only size,slack,power,routing,constrained`` on
this database (top-b0-signoff-12), and signoff/pending is empty.

8. Not run
----------

The B0 lane's sign-off runs were not repeated after its database came out
the same. The runs of section 7 were made one by one on the build folder;
the single ``make release`` over every level is recorded in
runs/release-3.rst.
