pfu_top first whole sign-off run
================================

Run top-signoff-1 was ``signoff run signoff/pfu_top.toml -j 8 --record`` on
the routed top of run top-route-3 (commit ``d8e1bf2``), with the partitions'
views and GDS of runs lane-route-3 and center-route-2. It was stopped during
``drc``, after 17 minutes, once ``lvs`` had shown that the GDS placed three
partitions wrongly. ``drc`` and the verdict line were therefore not reached,
and the run wrote nothing to runs/signoff.csv.

1. Results
----------

The table below gives every check that finished.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, placement, size, grid, structure, design, equiv, parasitics,
       crossings, corners, bench, macros, routing, coverage, gatesim, power,
       constrained, exceptions, sdc, mutants
     - pass
     -
   * - electrical
     - open
     - 4,208 pins over the slew limit at SS, the ``scan_en`` net unbuffered
       (516.8 ns); one net at 110.7 fF against 92.16 fF (``place6437``)
   * - slack
     - open
     - setup -331.8 ps at SS (``north_data[49]_reg`` to
       ``u_lane1/rec_data[49]``, 177 endpoints); hold -246.0 ps at FF
       (``u_hist.write_word[7]_reg`` to the second bank's ``wdata_in[7]``,
       2,667 endpoints); scan outputs -67.4 ps of output setup
   * - clocks
     - open
     - port registers up to 225.5 ps from the mean at SS against 55.6 ps
       (443 of 628)
   * - lvs
     - fail
     - ``u_lane1``, ``u_lane2`` and ``u_lane3`` not at their places in the GDS
   * - ir
     - fail
     - VSS 13.6% (95.3 mV at ``place6683``, 69.6, 11.34 um) against 2%
   * - rtl
     - fail
     - 19 of 106 outputs, 1,675 of 4,050 registers and 39 of 4,221 partition
       inputs differ from the RTL
   * - drc
     - not finished
     - stopped
   * - levels
     - not reached
     - the partitions' runs had not passed

2. Diagnosis and fixes
----------------------

GDS. The DEF reader puts a partition's origin at its DEF location whatever
its orientation, so the MX, MY and R180 lanes lay one lane width or height
away from their places (``u_lane3`` covered x = 121.08 to 253.27 um and
y = -71.26 to 11.90 um). ``flow/lib/gds.py`` now moves each copy of a
hardened partition until its outline starts at its DEF location, from the
SIZE of its LEF. A stream of the same DEF then put all five partitions at
their places. The DRC results of this GDS would have been meaningless, so
the run was stopped.

IR. The worst VSS drop lay along the top row of the south channel, under
``u_lane2`` (297 cells over 20 mV). The channel's M5 straps stopped at the
partition's placement halo of 0.54 um, short of the rail at y = 11.34 um,
so that rail was fed only from its ends. The top's power grid now keeps a
halo of 0.27 um in y around the partitions (``flow/pfu_top/pdn.tcl``).

Clocks and slack. The clock tree crossed the partitions in its estimate
and was routed around them, so the routed flops spread over 735 ps (see the
record of the top's clock tree, section 3, for the new structure). The setup
miss is the record bus to ``u_lane1``, whose routed wires were up to 650 um
long for 300 um of distance (209 nets, 68.5 mm in all).

Electrical. ``scan_en`` and ``test_mode`` are held by case analysis in the
flow's SDC, so repair never buffered them; the same holds in both
partitions.

RTL. The cause is not found. The equivalence check between the synthesized
and the final netlists passes, the synthesized netlist is that of the
present RTL (its stamp matches), and both partitions pass the same check.
The outputs that differ include the label bits 6, 7, 14 and 15 of each
lane's word, which the RTL can only drive to 0, and 133 RTL registers have
no partner, among them ``u_egress.fifo[3][64]`` to ``[67]``.

3. Not run
----------

``drc``, ``levels`` and the verdict; the project's flat-timing and IR-split
scripts, which need a finished whole run of the top.
