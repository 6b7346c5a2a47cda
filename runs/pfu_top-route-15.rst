Top with port budgets as sign-off takes them: top-route-15 and -16
==================================================================

top-route-15 and top-route-16 are ``make pfu_top-gds`` from the floorplan
on, on the partitions of lane-route-12 and center-route-13, each run in a
scratch checkout whose flow files are those of the commit named below. The
floorplan reran because the top's constraints changed.

1. Causes found in top-signoff-6
--------------------------------

The three misses of top-signoff-6 and the flow's own figures disagreed by
24 to 30 ps, and all three were port paths. The constraints take the port
budgets from the register nearest the mean clock arrival
(``at_mean_arrival``), which is chosen once, when the constraints are read.
The flow read them before any parasitics, when the clock nets had no wire
delay, and chose ``u_merge.fifo[0][114]_reg``. Once routed, that register's
clock came 30 ps after the mean, so every output budget was 30 ps looser and
every input hold 24 ps looser in the flow than at sign-off, which chose
``lbl_tdata[53]_reg``. A session on the routed database of top-route-14 with
the SPEF read ahead of the constraints gave sign-off's own figures::

   ::clock_arrival::chosen(clk,lbl_tdata[53]_reg/CLK)
   scan_out[22] (output)                 989.63 1013.60  -23.97 (VIOLATED)
   u_ingress.pixel_spare[1]_reg/SI       478.22  471.60   -6.63 (VIOLATED)

With both corners loaded and the SPEF first, the same session read -25.9 and
-9.4 ps, a little worse than sign-off, which is the safe side for repair.

The flat setup miss came from slew. The lanes' timing views give their
input pins no transition limit, so neither repair nor sign-off bounded the
top wires into the partitions. With the kit's 320 ps limit applied to every
pin, top-route-14 had 530 partition pins over it, the worst at 1.33 ns::

   u_lane1/rec_data[35]                  320.00 1332.85 -1012.85 (VIOLATED)
   u_lane3/rec_data[3]                   320.00 1314.71 -994.71 (VIOLATED)

Flat timing sees the lane's first cell slowed by such an edge (273 ps for a
``BUFx2`` behind ``scan_in[21]``), the views do not.

The flat hold miss into ``u_lane1`` has a structural cause. The center's
list copies hang on a shallow, gated branch of its tree, 125 ps behind its
clock pin at FF, while the chain balance works on the center's mean
latency. Their outputs reached the list flops of lane 1 95 ps before those
flops' clock. The views fold each partition's tree into one arc, and flat
timing derates the lanes' own trees, so the views read -0.5 ps and flat
timing -16.5 ps.

2. Changes
----------

The table lists the changes and what each was meant to gain.

======================================  ==========================================
Change                                  Aim
======================================  ==========================================
``flow/pfu_top/route.tcl`` and          the flow's port budgets count from the
``flow/pfu_top/vtswap.tcl``, the        register that sign-off takes, so repair
top's own copies of the global-route    and the SLVT stage see the port misses
and SLVT stages: the constraints are
read after the parasitics
``constraints/pfu_top_*.sdc``:          no top wire reaches a partition or memory
``set_max_transition 320`` on the       pin slower than the kit's limit, and
design                                  sign-off checks it
``flow/pfu_top/clock.tcl``: the         about 30 ps more hold at FF on every list
center is balanced 50 ps later than     path into the lanes, for 54 ps of setup
the other destinations                  at SS on the center's outputs
``flow/pfu_top/route.tcl``: one         the write masks of the histogram memories
TIEHI a pin in place of one for 128     within the 320 ps limit
pins (top-route-16 only)
======================================  ==========================================

After the tree of top-route-15 the center's chain had 5 extra stages in
place of 3, 52.8 ps later at SS, and the lanes' chains were unchanged::

   [INFO FLW-0023] u_lane1/clk (partition): 0 extra stages, 459.8 ps
   [INFO FLW-0023] u_center/clk (partition): 5 extra stages, 478.7 ps

The printed total of the center leaves out its 50 ps offset, so its arrival
plus latency was 528.7 ps against 475.9 ps in top-route-14.

3. top-route-15
---------------

top-route-15 is the run on commit ``f0f586f`` without the tie change.
Global route ended with no overflow, setup +20.3 ps and hold +6.0 ps. It
found 879 setup and 1,661 hold endpoints that the old reference had hidden,
and added 760 buffers for 418 slew misses, most of them top wires into
lane pins, and 1,920 hold buffers (1,805 in top-route-14). Detailed routing
held the list wires and ended with no violation. The SLVT stage, now reading
the port budgets as sign-off does, took setup from -29.5 ps to +6.2 ps with
30 cells.

A partial sign-off run of ``slack`` and ``electrical`` in the scratch
checkout (t15) gave:

==================================  ==================  ==================
Figure                              top-signoff-6       t15 on
                                    (top-route-14)      top-route-15
==================================  ==================  ==================
setup at SS                         -24.0 ps            +5.3 ps
hold at SS                          -6.6 ps             +15.2 ps
hold at FF                          -0.5 ps             -3.2 ps (6 endpoints
                                                        in ``u_merge``)
worst list input of ``u_lane1``     -0.5 ps             +47.4 ps
at FF
pins over 320 ps (limit now in      not checked         66
the constraints)
==================================  ==================  ==================

The port misses are gone, and the list inputs gained the 48 ps the center's
later clock was meant to give. Left over::

   fail hold/func/FF: -0.003181 ns (at least 0), u_merge.result_word[1][2]_reg/QN to u_merge.fifo[1][18]_reg/D; 6 of 12251 endpoints miss
   fail slew/func/SS: 66 pins over; worst u_hist.g_bank[1].u_memory.u_memory/wmask_in[63] 0.4352 ns (at most 0.32)

64 of the slew misses are the write masks of the second histogram memory,
which one TIEHI drove with the first memory's, 128 pins and 649 fF. The
other two are ``north_data[85]_reg/SI`` at 351 ps and ``place6112/A`` at
322 ps, within the limit at global route. The merge's FIFO lost 23 ps of
hold between global route and sign-off again, against its 20 ps margin.

4. top-route-16
---------------

top-route-16 is the same run on commit ``1837631``, with one TIEHI a pin on
the histogram memories' write masks. ``repair_tie_fanout`` first stopped the
global-route stage in the legalizer once the global route had run::

   2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
   6# rsz::Resizer::repairTieFanout(sta::LibertyPort*, double, bool) in /usr/local/bin/openroad.bin

Ahead of the global route it placed 128 ties and ran clean. Global route
ended with no overflow, setup +20.3 ps and hold +6.1 ps, with 1,927 hold
buffers, and its third electrical pass left no slew or capacitance miss.
Detailed routing held 2,816 list wires and ended with no violation. The
SLVT stage took setup from -28.1 ps to +10.2 ps with 27 cells, and 8
drivers for slew, leaving one pin over the limit. Hold stayed at +2.9 ps.

The final stage's summary still reads the constraints before the
parasitics (``flow/lib/final.tcl`` is shared with the partitions, whose
databases are signed off), so its -3.0 ps of setup uses the old reference
register. Sign-off's figures are those to compare.

A partial run of ``slack`` and ``electrical`` (t16) gave setup +10.0 ps at
SS and hold +2.9 ps, and one pin over the slew limit::

   fail slew/func/SS: 1 pins over; worst place6112/A 0.3471 ns (at most 0.32)

``north_data[28]`` runs 92 um up the west column from an SLVT ``INVx3`` to
``place6112``, and came out 27 ps over the limit once extracted. A third
top run (top-route-17, 35% slew margin at global route and 30 ps of extra
hold on the ingress, merge and list handshake, in a scratch checkout) left
setup at -7.5 ps on ``scan_out[0]`` after its setup repair, and then stopped
at the start of hold repair with an error from inside the command, whose
cause was not found::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO FLW-0052] 1356 flops keep 30 ps more hold
   Error: route.tcl, 111 invalid command name "ne"

It was not run again and its changes were not kept, because B0 had to start
from A0's final database.

5. Sign-off of top-route-16
---------------------------

top-route-16's build folder was copied into the main one, where ``make
pfu_top-gds`` then found nothing to run. Its whole run top-signoff-7 ended::

   SIGNOFF OPEN pfu_top (not signed off): 28 passed; open: electrical, record; not applicable: frozen, antenna, rebuilt, faults

``slack`` passed in both modes at every corner, and routing, DRC, LVS, IR,
``levels`` (on lane-signoff-12 and center-signoff-13) and the outline goals
passed too. ``electrical`` stays open on the one pin of section 4, and
``record`` because the run is no closure candidate while a check is open.
The figures are compared with top-signoff-6 below.

==============================  ====================  ====================
Figure                          top-signoff-6         top-signoff-7
==============================  ====================  ====================
setup at SS, func               -24.0 ps              +10.0 ps
setup at SS, shift              +846.3 ps             +820.7 ps
hold at FF                      -0.5 ps               +2.9 ps
hold at SS                      -6.6 ps               +13.5 ps
pins over 320 ps                not checked (no       1 (347 ps)
                                limit on partition
                                and memory pins)
clock skew, port skew           56.3 ps, 22.4 ps      86.3 ps, 28.6 ps
IR drop, top                    0.88% VDD             0.88% VDD, 0.65% VSS
power, unit (estimate)          159.5 mW              159.6 mW
cell area, top's own            3,666.1 um2           3,723.3 um2
router violations, DRC          0, pass               0, pass
==============================  ====================  ====================

Not done in this run: a repair of the last slew pin on the routed database,
which would need an incremental route and a new B0 on top of it.

6. Own checks on top-route-16
-----------------------------

``make signoff-scripts`` (own-checks-6) passed the reset check, the
floorplan check and scan shift at every level, and the IR split (top 0.88%
on ``VDD``, at most 0.99% in all at ``u_center``). Flat timing failed in
both modes:

======  ======  ==========  ========  ==========  ========
Mode    Corner  Setup WNS   Failing   Hold WNS    Failing
======  ======  ==========  ========  ==========  ========
func    SS      -17.2 ps    5         +12.6 ps    0
func    FF      +169.8 ps   0         -5.3 ps     2
shift   SS      +820.7 ps   0         +12.6 ps    0
shift   FF      +959.1 ps   0         -5.3 ps     2
======  ======  ==========  ========  ==========  ========

The list inputs of ``u_lane1`` no longer appear (-16.5 ps on 491 endpoints
in own-checks-5). The setup misses are scan inputs in ``func`` whose path
runs about 300 ps inside a lane, which flat timing derates by 5% and the
lane's view holds as one fixed arc::

   Startpoint: scan_in[24] (input port clocked by clk)
   Endpoint: u_lane1/u_distance.g_unit[2].low_square_x[7]_reg

The hold misses are two port inputs, whose budget flat timing counts from
a flop inside the center, because the mean clock arrival of the flat design
covers every partition flop, while the view-based run counts from a top
flop::

   250.441 ^ u_center/line_buffers[366]_reg/CLK (SDFHx1_ASAP7_75t_L)
   0.000  250.441 v input external delay
   -5.349   slack (VIOLATED)
