B0 on the lane: metal-only ECO of lane-route-11
===============================================

Run lane-b0-eco-1 is ``make b0-pfu_lane-views b0-pfu_lane-gds`` on A0's
lane-route-11 (commit ``371528c`` for the ECO flow). The patched tree was
synthesized with the project's own script, the changed registers were found
by simulating A0's database against the B0 netlist, and their input cones
were mapped onto spare cells and proved equal to B0 before any edit. The
stage summary (``build/b0/pfu_lane/reports/eco.summary.rpt``)::

   renamed_registers        0
   changed_endpoints        6        res_instance[0..5]_reg/D
   spares_used              72
   nets_rerouted            304      (170 of them crossing spares in use)
   router_violations        0
   antenna_nets             0

The spare-cell maps of both revisions, written by ``scripts/spare_map.tcl``
from the databases of lane-route-11 and lane-b0-eco-1, are
``runs/pfu_lane-spares-a0.csv`` and ``runs/pfu_lane-spares-b0.csv``: 994
spares, 72 of them used in B0.

The whole run lane-b0-signoff-1 (``signoff run signoff/pfu_lane_b0.toml
--record``) passed 28 checks, ``frozen`` among them (no cell added, removed,
moved or resized; base layers, placement, pins and outline as in A0), with
setup +43.1 ps at SS and hold +4.3 ps at FF. It failed ``routing`` on seven
markers, each between a rerouted net and a held one::

   rules/Corner_Spacing/M2: _00302_ and _19599_ at 84.505 20.385 um,
                            _21113_ and _21114_ at 111.721 64.971 um
   rules/Lef58EolKeepOut/M4, Lef58SpacingEndOfLine/M4, Metal_Spacing/M4:
                            _06082_ and clknet_2_2_0_clk_regs at 93.823 39.372 um

The held nets enter the router as special wiring, against which it does not
judge corner spacing or end-of-line rules. Holding them as regular fixed
wires would let it judge them; that needs the wires to be re-encoded, which
the flow does not do yet. The item is listed in ``signoff/pending``.
