Top with held list wires: top-route-8 to top-route-11
=====================================================

The partitions were rebuilt by ``make`` from an empty build folder on commit
``51c3f07`` (lane-route-12, center-route-13). Both gave the same figures as
their earlier routed databases, and both passed whole sign-off again
(lane-signoff-11, center-signoff-12). The top runs of this record were built
on them.

1. Runs that were stopped or failed
-----------------------------------

The table lists the top runs between top-route-7 and top-route-11 with the
change that each tried and its outcome.

=============  ==========================================  ==============================================
Run            Change                                      Outcome
=============  ==========================================  ==============================================
top-drt-3      list wires held as special wiring through   no DRT-0206, 10 violations left, all against
               detailed routing (scratch, on top-route-7)  the double-spaced clock roots in the vertical
                                                           channels; stopped
top-drt-4      the same, those roots on the default rule   stopped to free cores, no result
top-route-8    new center views                            stopped at global route
top-route-9    hold margin 20 ps on every flop, south      RSZ-0060 with 3,115 hold buffers; setup stuck
               test pins ordered by partition side         at -125 ps on pix_tvalid to
                                                           u_ingress.accept_y (61 fF on the port driver)
top-route-10   port buffers placed at their pins           global route setup -338 ps (record bus
                                                           north_data to u_lane1 -429 ps, top_rst_n
                                                           fanout -805 ps); stopped
=============  ==========================================  ==============================================

The pin order and the fixed port buffers were taken out again. The hold
margin went back to 6 ps, with 14 ps more on the merge's flops only
(``route_extra_hold_cells``), because those lost 18.6 ps between global
route and the routed database of top-route-7. The scan ports got a
``BUFx6f``, since the ``BUFx2`` at ``scan_out[16]`` cost 84 ps of that
port's -28.8 ps (top-signoff-3).

2. top-route-11
---------------

top-route-11 is ``make pfu_top-gds`` on commit ``51c3f07``. Global route and
repair ended with no overflow, setup -2.9 ps and hold +6.0 ps (944 hold
buffers). Detailed routing held 2,488 list nets as straight M4 wires and
finished clean::

   [INFO FLW-0048] 2488 list nets held as straight M4 wires
   [INFO FLW-0050] 32 clock nets in the vertical channels on the default rule
       Completing 100% with 0 violations.

After extraction the SLVT stage took setup from -43.1 ps to +1.9 ps (134
cells, and 48 drivers for slew, none left over the limit). Hold stayed at
-9.9 ps.

The whole run top-signoff-4 failed on ``routing``, ``drc``, ``lvs``,
``slack`` and ``record``, and passed the 25 other checks, among them
``structure``, ``equiv``, ``rtl``, ``electrical``, ``clocks``, ``ir`` and
``levels``, which failed on top-route-7::

   fail shorts: 497 shorts: VSS to list_coord[2108] on M4 at 152.040 28.086 um, ...
   fail rules/Short/M4: 712 ... VDD and list_coord[1007] at 244.032 144.447 um
   fail rule/M4.AUX.3: 600 of 'M4 may not bend' at (249.38, 173.62) in pfu_top
   fail hold/func/FF: -0.0098 ns, u_lane3/list_done to u_list.done_pulse[3]_reg/D; 121 of 12251 endpoints miss
   fail setup/func/SS: -0.001803 ns, scan_in[21] to u_lane0/scan_in[5]; 1 of 12253 endpoints miss

3. Causes
---------

The vertical channels hold standard-cell rows (1,066 flops and about 4,000
other cells in both), whose rails are fed from the M5 straps at x 244.032
and 249.432 um (east) and 152.040 um (west) through a via stack at every
rail, with an M4 pad in each stack. A list wire held as special wiring is
judged by neither the router nor the grid, so every wire that passes over
such a pad shorts to it. A join of those rails on M3 instead, with the
stacks under list wires taken out, was written and dropped before it ran:
within the lanes' list bands every rail meets a list wire, so the joins
would have run up to 68 um on M3 and fed the channel's cells through some
hundreds of ohms.

The hold misses come from the routing of clock nets, not from repair. The
120 list inputs of ``u_lane1`` are captured late because the chain net
``clknet_chain_5_5`` to lane 1's clock pin was routed over 32.5 um of M2 in
the north channel (global route had given it M2 and M3 guides in spite of
the M4 floor for clock nets), and arrives with 104.7 ps of slew, which
raises the lane's hold time at its list pins to 75.4 ps. ``list_done`` of
lane 3 is captured on the east channel's region tree, one of the 32 nets
taken off the double-spaced rule.

4. Next attempt
---------------

top-route-12 (scratch, on the global route of top-route-11) held only the
list wires that pass no supply stack, 772 of them, and left the other 1,716
list nets to the router. It stopped after the first optimization iteration
on the fault of top-route-5::

   [INFO FLW-0048] 772 list nets held as straight M4 wires, 1716 over supply stacks left to the router
       Completing 100% with 1377 violations.
   INSTTERM: (INST/CELL/TERM/NET) u_center pfu_center list0_coord[97] list_coord\[97\]
   [ERROR DRT-0206] checkConnectivity error.

That change is not kept. A list band free of supply stacks needs the
channel rows under the list bands to be fed another way, or left without
cells, which changes the top's floorplan and power grid. It is not tried.

5. Figures
----------

The table compares top-route-7 and top-route-11. Setup and hold are
sign-off's at SS and FF; paths that touch the memories rest on their
typical-only views and are estimates.

========================  ==================  ==================
Figure                    top-route-7         top-route-11
========================  ==================  ==================
Global route WNS, hold    -3.2 ps, +6.0 ps    -2.9 ps, +6.0 ps
List nets without wire    972                 0
Router violations         0                   0
Shorts (sign-off)         0                   497
Setup at SS               -28.8 ps            -1.8 ps
Hold at FF                -12.6 ps (51)       -9.8 ps (121)
Pins over slew            42                  0
Scan-output loops         40                  0
IR drop, top's own        0.88%               0.65%
Flat timing, hold at FF   not run             -66.6 ps (641)
========================  ==================  ==================

The project's own checks on top-route-11 (own-checks-3, ``make
signoff-scripts``) passed the reset check, scan shift through every chain
of all three levels, the IR split and the floorplan check of the lane and
the center. The top's floorplan check failed on two faults of the check
itself, both fixed: its chain walk gave up after six buffers to a scan
output, where repair had put seven on chains 4 to 6, and its channel rule
counted the 23.6 um between lanes 1 and 3 and the histogram memories,
which lie in the east column's logic. With the fix it passes (widest
channel 11.90 um, eight chains of at most 574 flops). Flat timing failed in
both modes, with hold at FF -66.6 ps on 641 endpoints against -9.8 ps on
121 through the partitions' views.
