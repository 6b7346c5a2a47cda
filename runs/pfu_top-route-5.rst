Top on the outline for RTL freeze: detailed route
=================================================

top-route-5 was the first top built by ``make`` on this pass's partitions
(lane-route-11 and center-route-10; flow of commit ``3ad6aa2``). After the
tree it had setup +0.8 ps and hold +5.8 ps, and after global route setup
+10.0 ps and hold +6.1 ps, with no overflow and no slew or capacitance
violation.

Detailed routing stopped after its second pass::

   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 100% with 1507 violations.
   Error: list_coord\[170\] 1 pin not visited #guides = 1
   Error: checkConnectivity break, net list_coord\[170\]
   Objs not visited:
   frPathSeg: begin (146533 131676 ) end ( 158460 131676 ) layerNum 8
   INSTTERM: (INST/CELL/TERM/NET) u_center pfu_center list0_coord[170] list_coord\[170\]
   [ERROR DRT-0206] checkConnectivity error.

Eight of the 2,816 list nets between the center and the lanes (seven of
lane 0, one of lane 2) were affected. Each is one straight M4 wire across the
11.88 um channel, from the lane's pin (x 146.508 to 146.556 um) to the
center's (x 158.448 to 158.496 um, after the center's 12 nm move onto the
top's M5 tracks). The wire ends 12 nm inside the center's pin, and the
router's own check does not count the pin as reached. Its guide is a single
box. The same database routed with 6 instead of 8 threads reached exactly
the same violation count in the first pass, so the thread count is not the
cause. The cause inside the router is not found.

top-route-6, the same top on center-route-11, stopped at the same point with
the same first-pass count (6,923 violations).

Because the list pins of each lane and of the center lie on common M4
tracks by construction (specification, section 6.2), each list net is one
straight M4 wire. A top-level ``droute.tcl`` (commit ``12d45be``) put those wires into the
database before detailed routing. A scratch run on the database of
top-route-5 (top-prewire-1, 2,816 wires) passed the second pass, where
top-route-5 had stopped, and was ended in its third pass. top-route-7, built
by ``make`` with the change (2,798 wires; 18 list nets carry a repair buffer),
routed to the end with no violation reported::

   [INFO FLW-0043] 2798 list nets wired straight on M4
       Completing 100% with 0 violations.

but its final database holds no wire at all on 972 of the 2,816 list nets,
and the whole run top-signoff-3 reports them without parasitics::

   fail SS: 972 of 26901 loaded nets have no or partial parasitics
   (unrouted or open?): list_coord\[1001\], list_coord\[1004\], ...

The router dropped the wires of those nets and did not route them again. The
change was taken out (commit following ``f3121f2``), since a step that leaves
opens behind a clean router report is worse than one that stops. Both
attempts are listed in ``signoff/pending``; the next is to find why the
router does not count the center's pin as reached (its pins moved 12 nm onto
the top's M5 tracks), for example by placing the center with no move in x.
