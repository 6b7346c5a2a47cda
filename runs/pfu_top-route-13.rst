Top with M3 straps in the vertical channels: top-route-13
=========================================================

top-route-13 is ``make pfu_top-gds`` from the power grid on, on the
partitions of lane-route-12 and center-route-13, run in a scratch checkout
whose flow files are those of the commit that carries this record. Its whole
sign-off run is top-signoff-5.

1. Causes found in top-signoff-4
--------------------------------

The shorts of top-signoff-4 (routing, DRC, LVS) came from the supply stacks
of the vertical channels. pdngen joins each M2 rail to each M5 strap by a
stack of VIA23, VIA34 and VIA45, and the VIA45 array leaves a 46 nm M4 pad on
the rail. A rail lies midway between two M4 tracks, so each pad takes two
tracks, and the held list wires use every second M4 track across the
channels::

   VDD VIA VIA45_1_2_58_58 243972 120667 244092 120713
   VDD VIA VIA34_1_2_58_52 243986 120673 244078 120707
   VDD VIA VIA23_1_3_36_36 243982 120676 244082 120704

The hold miss at the inputs of ``u_lane1`` came from the global router. It
keeps the clock's M4 floor only for nets that reach no register clock pin,
and a partition's ``clk`` pin is a register clock pin in its timing view, so
the last net of each partition's chain was routed as a signal. The chain's
stages were spread evenly from the root, so that net was a whole stretch
long, and ``clknet_chain_5_5`` ran 32 um of M2 at 104.7 ps of slew. A
diagnostic global route on top-route-11's tree found 484 of 893 clock nets
with more than 5 um on M2 or M3, all of them leaf nets.

The 57 ps between flat timing and the view-based sign-off was a fault of the
flat-timing script, not of the views. The script read the top's SPEF after
the partitions', which replaced the partition half of every net that crosses
a partition pin. The views are written one corner a session and without a
driving cell, as they must be.

2. Changes
----------

The table lists the changes of this run and what each was meant to gain.

======================================  ==========================================
Change                                  Aim
======================================  ==========================================
``flow/pfu_top/pdn.tcl``: in the two    no supply shape on M4 across a rail where
vertical channels the VIA34 and VIA45   the list wires run; rails still within
of the rail stacks are removed, an M3   0.6 um of M3 from a join
strap under each M5 strap takes the
rails' VIA23, and single VIA34 and
VIA45 join M3 to M5 on free M4 tracks
every 1.08 um or so
``flow/pfu_top/clock.tcl``: the first   the last net of every chain, the only one
stage of a chain stands at its start    the router may take below M4, is a few
and the last at its end                 um long
``flow/pfu_top/routing.tcl``:           the 16 ps that lane 3's ``list_done``
``u_list.*`` keeps 14 ps more hold,     lost into ``u_list`` in top-route-11
as ``u_merge.*`` does
``scripts/flat_timing.tcl``: the        flat timing that agrees with the views
top's SPEF read first, port coupling
of the partitions grounded
======================================  ==========================================

The grid stage reported::

   [INFO FLW-0053] vertical channels: 6348 stack shapes removed, 8 M3 straps, 996 joins to M5
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

After the tree, the last stage of each partition's chain stood 0.84 to
1.25 um from the partition's clock pin, and the leaf nets into the
partitions had 1.7 to 4.6 um of guides below M4.

3. Results
----------

Global route ended with no overflow, setup +7.9 ps and hold +6.2 ps, with 716
hold buffers where top-route-11 needed 944. Detailed routing held 2,816 list
nets as straight M4 wires and finished with no violation::

   [INFO FLW-0048] 2816 list nets held as straight M4 wires
   [INFO DRT-0199]   Number of violations = 0.

The SLVT stage took setup from -56.5 ps to -3.3 ps (85 cells, and 52 drivers
for slew). The flow's own figures and those of top-signoff-5 are compared
with top-route-11 below.

==============================  ==================  ==================
Figure                          top-route-11        top-route-13
==============================  ==================  ==================
router violations               0                   0
shorts (sign-off ``routing``)   497                 0
LVS                             VDD and VSS to      pass
                                list nets
setup at SS, sign-off           -1.8 ps             -12.1 ps (5 scan
                                                    outputs of lane 0)
hold at FF, sign-off            -9.8 ps, 121        -5.2 ps, 14
                                endpoints           endpoints
hold at SS, sign-off            -3.7 ps, 1          -6.1 ps, 1
==============================  ==================  ==================

4. Sign-off
------------

The whole run top-signoff-5 (in the scratch checkout, so without the lock
comparison) passed placement, structure, grid, design, equivalence,
parasitics, electrical, corners, crossings, bench, power, coverage, mutants,
macros, gate simulation, exceptions, constraints, clocks, SDC, RTL, IR and
the outline goals. ``routing``, ``drc`` and ``lvs`` failed only on their
pending rows, which nothing failed under any more::

   fail pending/*: nothing fails under the pending row pfu_top:routing: remove the row
   fail pending/*: nothing fails under the pending row pfu_top:drc: remove the row
   fail pending/*: nothing fails under the pending row pfu_top:lvs: remove the row

``levels`` failed because the make of this run had streamed the partitions'
GDS again, with new timestamps, through links into the main build folder,
so no partition run had judged those files. ``flow/lib/gds.py`` now writes
no timestamps, and the partitions were run whole again on the new streams
(lane-signoff-12, center-signoff-13).

``slack`` stayed open on three kinds of paths::

   fail output_setup/func/SS: -0.012054 ns (at least 0), u_lane0/scan_out[2] to scan_out[18]; 5 of 146 endpoints miss
   fail hold/func/SS: -0.006129 ns (at least 0), scan_in[0] to u_ingress.pixel_spare[1]_reg/SI; 1 of 12251 endpoints miss
   fail hold/func/FF: -0.005196 ns (at least 0), hm_tdata[33] to u_ingress.heat_spare[33]_reg/D; 14 of 12251 endpoints miss

The scan outputs of lane 0 cross the die to the south pins, and the lane's
own output drives 24.6 fF of top wire before the first buffer (466 ps from
its clock pin at SS). The flow's timing put these paths above its 5 ps SLVT
target, so the buffers on them stayed LVT and RVT. The hold misses at FF are
heatmap inputs into the ingress (two RVT cells between port and flop, so no
slower twin exists) and the merge's FIFO of lane 2, which lost 23 ps between
global route and sign-off despite its 14 ps of extra margin. The worst list
input of ``u_lane1`` is now at -0.9 ps, against -9.8 ps in top-signoff-4.

These went into top-route-14: setup margin 20 ps at global route, and 20 ps
of extra hold margin on ``u_merge``, ``u_list`` and ``u_ingress``.

5. top-route-14
---------------

top-route-14 is ``make pfu_top-gds`` from global route on, with the margins
of section 4, on commit ``0b430f1``. It was run in a scratch checkout with
the same flow files, and its build folder was then copied into the main one,
where only the top's GDS was streamed again. Global route ended with no
overflow, setup +6.8 ps and hold +6.2 ps, with 1,805 hold buffers (1,356
flops kept 20 ps more). Detailed routing held 2,816 list wires and ended with
no violation. The SLVT stage took setup from -41.5 ps to -0.3 ps with 22
cells, and hold stayed at -0.5 ps.

Its whole run is top-signoff-6. The figures of its slack check are compared
with top-signoff-5 below.

==============================  ====================  ====================
Figure                          top-signoff-5         top-signoff-6
==============================  ====================  ====================
setup at SS (scan outputs of    -12.1 ps, 5           -24.0 ps, 3
lane 0)                         endpoints             endpoints
hold at FF                      -5.2 ps, 14           -0.5 ps, 1 (list
                                endpoints             input of u_lane1)
hold at SS                      -6.1 ps, 1            -6.6 ps, 1
==============================  ====================  ====================

The hold misses at FF of the ingress and the merge are gone. What is left:

- Lane 0's scan outputs reach the south pins through RVT buffers of the
  placement repair (``place6661``, a ``BUFx3``, and ``output450``, a
  ``BUFx2``) that each drive 20 to 28 fF, at 160 to 200 ps of slew. The
  flow's own timing put these paths above its SLVT target, and its estimate
  at global route above the 20 ps margin, so neither repair touched them.
  Sign-off reads them 24 ps short of the 555.5 ps port budget.
- ``scan_in[0]`` to ``u_ingress.pixel_spare[1]_reg/SI`` misses hold at SS by
  6.6 ps in both modes. The margins of this run did not move it, and the
  flow's own timing did not show it, so its cause is not found yet.
- The list input ``u_lane1/list_coord[146]`` misses hold at FF by 0.5 ps. The
  list nets are held straight and get no hold buffer, so only the clock of
  ``u_lane1`` against that of ``u_center`` can move it.

top-signoff-6 ended as ``SIGNOFF OPEN pfu_top (not signed off): 28 passed;
open: slack, record``. Routing, DRC (190 of 946 windows), LVS, IR (0.88% on
VDD, at the second histogram memory) and ``levels`` passed, the last on the
partitions' runs lane-signoff-12 and center-signoff-13.

6. Own checks on top-route-14
-----------------------------

``make signoff-scripts`` (own-checks-5) passed the reset check, the
floorplan check and scan shift at every level. ``ir-split`` failed at first
because top-signoff-6 had not yet written its report, and passed when run
again after it (top 0.88%, at most 0.99% in all). Flat timing, with both
halves of every boundary net now annotated and no driver left without
parasitics, failed in both modes:

======  ======  ==========  ========  ==========  ========
Mode    Corner  Setup WNS   Failing   Hold WNS    Failing
======  ======  ==========  ========  ==========  ========
func    SS      -57.4 ps    14        -15.1 ps    1
func    FF      +136.5 ps   0         -16.5 ps    491
shift   SS      +846.3 ps   0         -15.1 ps    1
shift   FF      +969.8 ps   0         -16.5 ps    491
======  ======  ==========  ========  ==========  ========

The worst setup path enters at ``scan_in[21]`` and reaches lane 0 over a top
wire so slow that the lane's first cell (``u_lane0/hold6221``) takes 273 ps.
The lane's timing view gives its inputs a pin load, setup and hold values that
do not depend on the input slew, and no slew limit, so the
view-based sign-off does not see this. The worst hold paths run from the
center's list registers into ``u_lane1``'s list, on the straight list nets.

No further run from global route fitted into this pass. The next one should
size the buffers of the scan outputs at global route, and find why the flow
does not see the hold miss at ``scan_in[0]``.
