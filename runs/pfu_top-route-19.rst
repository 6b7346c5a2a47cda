Top long wires, scan inputs and port hold: top-route-19 and -20
===============================================================

Release 1.0 (run release-1) left the top open on one slew pin in both
revisions and flat timing failing on scan-input setup and on hold at two
port flops. This record gives the causes found on release-1's databases,
the changes to constraints and flow, and the runs that tried them:
top-route-19, the top with the new flow on release-1's partitions in a
scratch checkout, and top-route-20, the whole unit with the new flow in the
working build.

1. Long top wires
-----------------

Every signal net of the top with a load above 200 ps at SS, or longer than
60 um, was listed twice from release-1's top: on the global-route database,
with the flow's estimate (``estimate_parasitics -global_routing``), and on
the final database with its extracted SPEF. Length and layers come from the
global-route guides and from the routed wires. The worst routed pins were:

==================  ========================  ====================  =======  =========
Net                 Driver                    Layers, routed (um)   Est. ps  Routed ps
==================  ========================  ====================  =======  =========
``north_data[28]``  ``_15446_`` INVx3 (SLVT)  M2 37, M3 96, M4 35   237.5    347.1
``net6079``         ``place6079`` BUFx3       M3 22, M4 104, M6 39  229.1    318.5
``south_data[45]``  ``_15260_`` INVx3         M2 106, M3 21         214.2    317.5
``north_data[27]``  ``_15445_`` INVx3         M2 35, M3 96, M4 28   224.9    316.8
``net7352``         ``wire7352`` BUFx16f      M5 108, M6 129        215.1    316.4
``_10891_``         ``_20831_`` OA31x2        M3 32, M4 86, M7 30   226.7    312.5
``net7292``         ``place7292`` BUFx3       M6 28, M7 179         217.7    312.3
``net5249``         ``place5249`` BUFx3       M5 100, M6 76         251.5    311.7
==================  ========================  ====================  =======  =========

Detailed routing kept the layers that global route chose: over the 59 nets
routed above 256 ps, no layer's length differs by more than 14 um between
the guides and the routed wires. The miss is in the estimate. For ``north_data[28]`` the estimate gives
28.2 fF of wire where extraction gives 37.2 fF, because the net runs beside
the other record-bus bits over most of its length and extraction counts the
coupling to them. The ratio of routed to estimated slew by estimate was:

=============  =====  =============  ==============  =========
Estimate (ps)  Nets   Largest ratio  Largest routed  Above 288
=============  =====  =============  ==============  =========
100 to 160     1,362  1.75           242.4 ps        0
160 to 200     533    1.55           260.0 ps        0
200 to 220     142    1.48           317.5 ps        8
220 to 240     85     1.46           347.1 ps        8
above 240      42     1.25           311.7 ps        5
=============  =====  =============  ==============  =========

All 21 routed pins above 288 ps (90% of the limit) had estimates of 209 to
252 ps, and no net estimated below 200 ps came out above 260 ps. The class
is therefore the nets estimated above 200 ps, 269 in release-1.

The class is repaired once more in the top's global-route stage
(``flow/pfu_top/route.tcl``), after the first electrical repair and again
in each electrical pass: every net with a load above 200 ps at the estimate
is repaired alone by the resizer's net repair, with 176 ps (55% of the
limit) as its slew limit. At the ratios above, 176 ps comes out below
273 ps once routed, 85% of the limit, which leaves room for B0's reroute to
raise a neighbour. The rest of the top keeps its 20% margin, so the nets
that a wire limit on every net would have split (top-route-18) are left
alone.

2. Scan inputs in functional mode
---------------------------------

The five setup misses of flat timing in ``func`` were paths from ``scan_in``
ports through about 300 ps inside a lane to the SI pin of a scan flop. The
kit's ``SDFHx1`` has setup and hold arcs on SI without a ``when`` condition
on SE, so the case analysis that holds ``scan_en`` at 0 leaves them timed,
although no such flop samples SI while SE is 0. A query of every timing
path from the ``scan_in`` ports on release-1's databases found only SI pins
at their ends (8 in each partition, 8 at the top beside the partitions'
scan inputs)::

   FANOUT pfu_lane SDFHx1_ASAP7_75t_L/SI 8
   FANOUT pfu_center SDFHx1_ASAP7_75t_L/SI 8
   SCANENDS SDFHx1_ASAP7_75t_L/SI 8 {pfu_lane/scan_in[0]} 4 ... {pfu_center/scan_in[7]} 1

The setup check from these ports is therefore cut in ``func`` at every
level (``set_false_path -setup -from [get_ports scan_in*]``, doc/integration.rst,
section 6.2), and hold stays timed. ``signoff run --only
sdc,constrained,exceptions`` on the lane passed with the cut (20, 19 and 3
items; 8 endpoints excepted). The testbench now drives every ``scan_in`` bit
from a pseudo-random stream of its own in every cycle of every run, and
checks every output against the reference model as before. With it:

====================================================  ============================
Run                                                   Result
====================================================  ============================
``--only bench`` (RTL, 11 runs)                       PASS, 15 of 15 items
``--only gatesim``, ``pfu_top`` (synthesized, final)  PASS, 22 of 22 items
``--only gatesim``, ``pfu_lane``                      PASS, 22 of 22 items
``--only gatesim``, ``pfu_center``                    PASS, 22 of 22 items
the same bench with ``scan_en`` held at 1, top final  BENCH FAIL (46,562 failures)
====================================================  ============================

The last row shows that the output checks catch a scan flop that takes SI
data. The netlist runs were made on release-1's databases. On the top's run
only the top's own eight chains see the stream, since the partitions are
simulated from RTL there; the partitions' runs cover their own chains.

Cutting these paths removed the setup pressure that had held the scan
entry flops close to their wires' budget. In the first lane built with the
cut, ``scan_in[1]`` reached ``u_tiles.tile_output[0][127]_reg/SI`` with
+13.0 ps of hold at global route and -6.0 ps once extracted. In
lane-route-12, the scan-input paths had already lost the most hold between
the two (up to 8.6 ps, against 2.2 ps on average for the other port paths),
because the first flop of a chain sits where the chain order puts it, at the
end of a long wire. The partitions' global-route stage now keeps 15 ps more
hold on the flops fed from scan inputs (``flow/lib/route.tcl``), which
costs no slack since their setup check is cut.

3. Flat and view-based timing of the partition ports
-----------------------------------------------------

The partitions' timing views are written by ``write_timing_model``, which
sets the constraints' derates aside while it builds the model: lane models
written with the 5% derates, without them, and with a 50% derate are the
same file byte for byte. The views also fold the partition's input path
into a setup arc for a step at the pin, while the top drives some lane pins
with 150 to 300 ps edges. Both make the view-based top optimistic on paths
into a partition. Each port group was timed through its pins on release-1's
databases, view-based (the top's final database, SPEF, views and SDC) and
flat (as ``scripts/flat_timing.sh``). The table gives, per group, the
largest difference of flat minus view-based slack over the four lanes or
the center, for the group's worst path and for any single pin.

==================  ==========  ==============  ==============  =============
Group               Direction   Setup SS,       Setup SS,       Hold FF,
                                group worst     single pin      group worst
==================  ==========  ==============  ==============  =============
``rec_*`` (lanes)   in          -52.8 ps        -68.8 ps        -2.7 ps
``list_*`` (lanes)  in          -42.3 ps        -81.3 ps        -16.0 ps
``res_credit``      in          -32.3 ps        -32.3 ps        -6.9 ps
``rst_n``           in          -40.1 ps        -40.1 ps        -8.5 ps
``hmin_*``          in          -49.8 ps        -49.8 ps        -5.4 ps
``list_taken``      in          -38.8 ps        -38.8 ps        +6.3 ps
outputs             out         -7.1 ps         -10.1 ps        -10.2 ps
``scan_in`` (cut)   in          -45.7 ps        -49.2 ps        -16.8 ps
``scan_out``        out         -7.3 ps         -8.0 ps         -3.1 ps
==================  ==========  ==============  ==============  =============

In release-1 every group but the scan inputs had more view-based slack than
its difference, so flat timing passed on them. With the scan-input setup
cut, flat setup was +3.9 ps (``u_lane0/scan_out[1]``, whose view-based
slack of +10.0 ps covered its 6.1 ps difference). The top is therefore
judged by flat timing itself, which applies the derate inside the
partitions and the transition at their pins, and not by a margin on the
views. The hold misses of flat timing were the two top flops
``u_ingress.pixel_spare[1]_reg`` (from ``scan_in[0]``) and
``u_ingress.heat_spare[62]_reg`` (from ``hm_tdata[62]``), whose port budgets
flat timing counts from ``u_center/line_buffers[366]_reg``, 9.5 ps earlier
at FF than the top's own reference. The top's global-route stage now keeps
35 ps more hold on every flop fed from a port, 663 flops, where it kept 20 ps
on the whole ingress before.

4. Partitions rebuilt
---------------------

Both partitions were rebuilt from the floorplan in the working build folder
with the constraints and flow of commit ``22a90ea``, because the scan-input
cut changes their constraints. The first lane build (lane-route-13) read its
constraints before the global-route estimate and had no scan-entry margin;
it ended at -6.0 ps of hold at FF on ``scan_in[1]`` and was not kept. The
center build that ran beside it was stopped in detailed routing. The
second builds, lane-route-14 and center-route-14, and B0's lane ECO on
lane-route-14 (lane-b0-eco-8) were judged by whole sign-off runs with
``--record``:

===================  ===============  =================  =================
Figure               Lane             Center             Lane B0
===================  ===============  =================  =================
verdict              SIGNOFF PASS     SIGNOFF PASS       SIGNOFF PASS
setup at SS          +16.2 ps         +14.9 ps           +16.1 ps
hold                 +7.8 ps          +8.4 ps            +7.8 ps
cell area            4,202.1 um2      5,007.6 um2        4,202.1 um2
utilization, routed  54.2%            52.4%              54.2%
hold buffers at GRT  577              175                (ECO)
run                  lane-signoff-13  center-signoff-14  lane-b0-signoff-7
===================  ===============  =================  =================

The lane's setup fell from +43.5 ps (lane-route-12) to +16.2 ps, and the
center's rose from +6.6 ps to +14.9 ps; the worst paths of the two builds
were not compared. The project's floorplan and scan checks and
scan shift through every chain pass on both partitions and on B0's lane.

5. Changes
----------

The table lists the changes that followed and the commit of each.

==========================================  =====================================  ========
Change                                      Aim                                    Commit
==========================================  =====================================  ========
setup check cut from ``scan_in`` ports in   flat setup of the scan inputs          8514c74
``func`` at every level; testbench drives
``scan_in`` at random
final stage, partition SLVT stage and both  the flow's own reports count port      1bba195
ECOs read the SPEF ahead of the SDC         budgets from sign-off's register
partitions read the SDC after the           the same at global route; hold of the  22a90ea
global-route estimate; scan entry flops     scan entry flops survives extraction
keep 15 ps more hold
center early run on its global placement    CI judges the cut where chains exist   22a90ea
top: nets estimated above 200 ps repaired   the long-wire class ends below the     b043afc
again to 176 ps                             slew limit once routed
top: ingress flops fed from ports keep      flat hold at the ingress               b043afc
30 ps more hold (20 before)
==========================================  =====================================  ========

6. top-route-19
---------------

top-route-19 ran the top from the floorplan in a scratch checkout on
release-1's partitions, with the long-wire repair and with 35 ps more hold
on every flop fed from an input port (663 flops). Global route repaired 374
nets with 435 buffers and left 2 above 200 ps that the net repair could not
lower. Setup at global route was -22.7 ps, all 37 failing endpoints on paths
from ``lbl_tready``, which enables every label flop::

   lbl_tready (in)                       1053.4
   hold10496/Y (BUFx2_ASAP7_75t_R)    49.4  1102.8
   input71/Y (BUFx2_ASAP7_75t_R)      46.6  1154.0
   ...
   lbl_tdata[11]_reg/D                           -22.7 slack (VIOLATED)

Hold repair had put a buffer on ``lbl_tready`` for the label flops' extra
margin. The same setting had cost the record-bus flops, fed from
``pix_tdata``, their setup to +5.9 ps. The run was stopped in detailed
routing, and the margin was narrowed to the ingress flops fed from the
stream and scan inputs (354 flops), at 30 ps.

On release-1's global-route database the long-wire repair alone took setup
from +18.9 ps to -13.4 ps, and the setup repair that follows brought it back
to +21.0 ps. A milder selection (above 210 ps, to 195 ps) needed 259 buffers
instead of 416 and ended at the same +21.3 ps, so the selection stayed at
the figures derived in section 1.

7. top-route-20
---------------

top-route-20 is ``make pfu_top-gds`` in the working build on commit
``b043afc``, on lane-route-14 and center-route-14.

===============================  ==============  =================
Figure                           top-route-16    top-route-20
===============================  ==============  =================
long-wire nets repaired at GRT   none            373 (426 buffers)
hold buffers at GRT              1,927           2,456
setup at GRT                     +20.3 ps        +20.1 ps
hold at GRT                      +6.1 ps         +6.1 ps
cell area at GRT                 3,919.1 um2     4,057.4 um2
GRT overflow, router violations  0, 0            0, 0
setup before SLVT swaps          -28.1 ps        -37.0 ps
setup, final stage               -3.0 ps (1)     +12.1 ps
hold at FF, final stage          +2.9 ps         -1.9 ps
setup and hold at sign-off       +10.0, +2.9 ps  SIGNOFF_TOP
pins above 288 ps at SS          21              1
worst pin at SS                  347.1 ps        292.1 ps
===============================  ==============  =================

(1) The final stage of top-route-16 read its constraints before the SPEF and
took another reference register than sign-off (top-signoff-7 in the last
row). Every routed pin of top-route-20 is within the slew limit. The worst, ``output456/A`` at
292.1 ps, is on a net that the estimate put at 187.6 ps, below the class's
selection, and the largest ratio of routed to estimated slew was 1.73 on a
net estimated at 105 ps. Over the 25 nets routed above 240 ps, no layer's
length differs by more than 7.1 um between the guides and the routed wires.
The worst routed pins were:

======================  =======================  ====================  =======  =========
Net                     Driver                   Layers, routed (um)   Est. ps  Routed ps
======================  =======================  ====================  =======  =========
``net6923``             ``place6923`` BUFx2      M4 16, M5 102         187.6    292.1
``net444``              ``u_lane0/scan_out[0]``  M4 15, M5 102, M6 14  181.6    273.6
``scan_out_35_driver``  ``output463`` BUFx2      M5 10, M6 108         184.5    272.0
``net7253``             ``place7253`` BUFx3      M4 51, M5 99          189.6    269.8
``net10536``            ``wire10537`` BUFx16f    M5 100, M6 110        182.2    266.0
``net6671``             ``place6671`` BUFx3      M3 17, M4 108, M5 16  193.4    264.4
======================  =======================  ====================  =======  =========

The hold miss of the final stage is inside the merge,
``u_merge.result_word[3][10]_reg`` to ``u_merge.fifo[3][106]_reg`` at
-1.9 ps at FF, with three more endpoints of the same bank under 3.5 ps. The
merge's flops already kept 20 ps more hold at global route, and the path
lost more than that once routed, as merge paths did in top-route-7 and -13.

8. Sign-off of top-route-20 and the merge's hold
------------------------------------------------

top-signoff-8, the whole run of ``pfu_top`` on top-route-20 with
``--record``, passed every check but ``slack`` and two items whose pending
rows, written for release 1.0's slew pin, no longer cover a failure::

   fail hold/func/FF: -0.001852 ns (at least 0), u_merge.result_word[3][10]_reg/QN
        to u_merge.fifo[3][106]_reg/D; 1 of 12251 endpoints miss
   fail pending/*: nothing fails under the pending row pfu_top:electrical: remove the row

Setup was +10.4 ps at SS, every pin within the slew limit, and the record
check wrote the run's 16 figures to ``runs/signoff.csv`` in place of the
early run's row. Flat timing on the same runs passed setup in ``func`` at
+11.5 ps and missed hold only on the same endpoint, at -1.9 ps in both modes.
The scan-input setup misses and the ingress hold misses of release-1 are
gone.

The merge's flops keep 20 ps more hold than the rest at global route. The
endpoint above lost about 28 ps of it by the routed database. top-route-21
gave the same 30 ps to every flop of the merge, the list handshake and the
ingress (1,356 flops) from global route on, in a scratch copy of the build,
and stopped in hold repair::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 3171 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

top-route-22, in the same scratch copy, keeps 30 ps on the merge's output
bank alone (``u_merge.fifo*``, 512 flops) and 20 ps on the rest. It added
2,939 hold buffers at global route (2,456 in top-route-20), ended global
route at +20.1 ps of setup and +6.1 ps of hold, and routed with no router
violation. Its final stage, which reads the SPEF ahead of the constraints
and gave top-route-20's hold within 0.1 ps of sign-off, reads:

===================  ============  ===========================
Figure               top-route-20  top-route-22
===================  ============  ===========================
setup at SS          +12.1 ps      +11.8 ps
hold at FF           -1.9 ps       +3.6 ps
worst hold endpoint  merge bank    ``u_reset.clk_reset_n_reg``
===================  ============  ===========================

The change went into the flow afterwards. The runs on top-route-22 that
judged it before release 1.1 are in section 11.

9. B0 on top-route-20
---------------------

B0's top ECO ran again on top-route-20 (top-b0-eco-5, ``make
b0-pfu_top-gds b0-spare-maps`` on lane-b0-eco-8): 47 spares, among them the
new flop on an existing ``clk`` leaf and scan chain and 10 chains of spare
inverters as repeaters, 259 nets rerouted and no router violation. The spare
maps of both levels were regenerated by ``scripts/spare_map.tcl`` and
copied to ``runs/``. top-b0-signoff-4 passed every check but ``slack``
(and the two stale rows of release 1.0), with ``frozen``, ``equiv`` and the
crossing check among the passes:

   fail hold/func/FF: -0.001931 ns (at least 0), u_merge.result_word[3][10]_reg/QN
        to u_merge.fifo[3][106]_reg/D; 1 of 12253 endpoints miss

The ECO's reroute raised the worst load slew of 554 nets, by up to 82 ps
(``net7287``, 96.0 to 177.8 ps), and the highest of them reached 242.9 ps
(``net5937``, 187.1 ps in A0). The patch's own nets reach 225.0 ps. B0's
worst pin stays A0's ``output456/A`` at 292.1 ps, 27.9 ps under the limit,
so the headroom that section 1 left covered B0's reroute. Flat timing on
B0's runs passed setup at +6.6 ps and missed hold only on the same merge
endpoint, at -1.9 ps in both modes. Scan shift passed through every chain
of both B0 levels.

10. Not run
-----------

No ``make release`` ran on these commits, and neither ``--release`` runs
nor the hand-off folder were built from them. Release 1.1 is run release-2
on commit ``564272d`` (runs/release-2.rst).
The builds above are stage by stage in one working build folder, each on the
commit named, and the scratch runs top-route-19, -21 and -22 are not part of
it. The view-based and flat comparison of section 3 was made on release-1's
databases only.

11. Partial sign-off of top-route-22 and B0 on it
-------------------------------------------------

Before release 1.1, top-route-22 was judged in its scratch copy of the build
by runs that take only some checks, so their verdict is not a sign-off:

- top-signoff-9: ``signoff run signoff/pfu_top.toml --only slack,electrical``
  on top-route-22;
- top-b0-eco-6: B0's top ECO (``flow/pfu_top/eco.tcl``, the script that
  ``make b0-pfu_top-gds`` runs) on top-route-22, with lane-b0-eco-8's B0
  lane views;
- top-b0-signoff-5: ``signoff run signoff/pfu_top_b0.toml --only
  slack,electrical`` on top-b0-eco-6;
- own-checks-9 and own-checks-10: ``scripts/flat_timing.sh func shift`` on
  top-signoff-9 with lane-signoff-13 and center-signoff-14, and on
  top-b0-signoff-5 with lane-b0-signoff-7 and center-signoff-14.

======================  ==============  ================  ==============  ===============
Figure                  top-signoff-9   top-b0-signoff-5  own-checks-9    own-checks-10
                        (A0)            (B0)              (flat, A0)      (flat, B0)
======================  ==============  ================  ==============  ===============
setup at SS, func       +12.8 ps        +12.2 ps          +8.6 ps         +6.5 ps
hold at FF              +3.6 ps         +3.6 ps           +3.6 ps         +3.6 ps
verdict of the items    36 of 36 pass   36 of 36 pass     PASS            PASS
worst pin slew at SS    272.7 ps        272.7 ps          --              --
======================  ==============  ================  ==============  ===============

In both runs the electrical items passed but one, the pending row of the
scratch checkout (``pfu_top:electrical``, release 1.0's slew pin), under
which nothing failed any more; the commit that runs release 1.1 has no row
left. The worst slew pin in both revisions is ``place6941/A`` at 272.7 ps against
320 ps (292.1 ps on ``output456/A`` in top-route-20), so B0's reroute raised
no pin above A0's worst. top-b0-eco-6 used 47 spares
with 10 repeater chains, rerouted 254 nets and left no router violation;
its stage report gave +3.6 ps of hold, as top-b0-signoff-5 did.

These runs checked neither DRC, LVS, IR, routing, levels nor record, and
they are not release 1.1's figures.

