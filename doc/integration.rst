===============================
Telluride-PFU Integration Notes
===============================

1  Design
=========

``pfu_top`` is a hard macro for the segmentation NPU's SoC. It holds the whole
panoptic fusion unit: the top's own logic with two ``fakeregfile_128x64``
histogram memories, the center partition ``pfu_center`` with six
``fakeram_256x64`` line buffers, and four instances of the lane partition
``pfu_lane`` with two ``fakeram7_64x256`` tiles each. It is built in ASAP7 for
a 900 MHz main clock and a 200 MHz register port clock. It fills the NPU's 2:1
slot, uses metal up to M7 and leaves a third of the M7 tracks to the SoC.

The unit is delivered in two revisions. A0 is the frozen design. B0 is a
metal-only respin of A0 with three functional changes, and has A0's outline,
pins and base layers (section 8). Function and registers are specified in the
Telluride-PFU Specification and the Telluride-PFU Interface document.


2  Outline and pins
===================

2.1  Outline and layers
-----------------------

The outline is 421.20 x 210.60 um, a 2:1 rectangle with its origin at the
lower-left corner. The partitions use M1 to M6, and the top routes signals and
supplies on M1 to M7. Nothing of the unit lies above M7.

The unit's tracks start at its origin (M7 at 0.016 um plus multiples of
0.064 um), so the origin must sit on the SoC's M7 track grid for the SoC bands
of section 5 to hold whole tracks.

2.2  Pins
---------

The 583 signal pins lie on all four edges, as listed below. The pins of one
edge are spread evenly over the span in the order of their names and each is
put on the nearest track. A pin is one track wide (0.024 um) and reaches
0.048 um into the outline. The abstract LEF gives every position.

=====  =====  ===============================================  ====  ====================
Edge   Layer  Ports                                            Pins  Span (um)
=====  =====  ===============================================  ====  ====================
west   M4     ``pix_*``, ``hm_*``                              334   y = 2.0 to 208.6
east   M4     ``lbl_*``                                        72    y = 85.3 to 125.3
north  M5     ``reg_*`` (``reg_clk`` and ``reg_rst_n``         79    x = 388.1 to 420.2
              included), ``scan_in[7]``, ``scan_out[7]``
south  M5     ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,  98    x = 138.4 to 262.1
              the other ``scan_in`` and ``scan_out`` bits
=====  =====  ===============================================  ====  ====================

The west edge faces the NPU's output buffer, and the east edge faces the DMA
writer across the NPU. The register pins lie over the east column, which holds
the register file, so that the ``reg_clk`` tree stays inside that column. The
supply pins are the M7 straps of section 4.2.


3  Clocks and resets
====================

3.1  Clocks
-----------

The two clocks are listed below. They are asynchronous to each other, and the
unit has no generated or divided clock.

===========  =====  =========  ========  ===================
Clock        Edge   Frequency  Period    Scan shift
===========  =====  =========  ========  ===================
``clk``      south  900 MHz    1.111 ns  100 MHz (10 ns)
``reg_clk``  north  200 MHz    5.0 ns    100 MHz (10 ns)
===========  =====  =========  ========  ===================

The unit's timing is checked with 33 ps of setup and 8 ps of hold
uncertainty and 5% OCV. ``clk`` enters at a root buffer beside its pin, which feeds the top's
own trees, the histogram memories and the trees of the five partitions.
``reg_clk`` reaches only the register front end.

Each Liberty model of section 6.1 gives the insertion delay of every clock as
its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and its setup,
hold and clock-to-output arcs count from the clock pin. The models are written
with no driver on the clock pins, so the SoC's own clock buffer adds its delay
once.

3.2  Resets
-----------

The two resets are listed below. Both are active low and may be asserted and
released asynchronously. Inside the unit each is synchronized by two flops in
its own domain and acts as a synchronous reset, so its clock must run while it
is asserted, and the minimum length counts cycles of a running clock.

=============  ===========  ======  ======================================
Reset          Domain       Edge    Minimum length
=============  ===========  ======  ======================================
``rst_n``      ``clk``      south   24 ``clk`` cycles (26.7 ns)
``reg_rst_n``  ``reg_clk``  north   4 ``reg_clk`` cycles (20 ns)
=============  ===========  ======  ======================================

The resets are independent. The outcome of each at the ports is given in the
Telluride-PFU Interface document, section 6. After ``rst_n`` the NPU must
restart both input streams with the same new frame, heatmap first, and
``pix_tready`` rises at least 96 cycles after the reset, once both histogram
memories are clear.


4  Power
========

4.1  Supplies and corners
-------------------------

The unit has one supply domain, ``VDD`` and ``VSS``, always on, with no power
switch, isolation or level shifter. The corners of its views are listed below.

=======  =======  =======  ===========  ==========================
Corner   Process  Supply   Temperature  Use
=======  =======  =======  ===========  ==========================
slow     SS       0.63 V   100 C        setup and hold
typical  TT       0.70 V   25 C         power and static IR drop
fast     FF       0.77 V   0 C          hold
=======  =======  =======  ===========  ==========================

4.2  M7 straps
--------------

The supply pins of the unit are its M7 straps. They are 0.544 um wide, run the
full height of the outline and lie only in the free bands between the SoC's M7
bands of section 5. Every free band carries one ``VSS`` strap in its west half
and one ``VDD`` strap in its east half, 44 straps of each net in all. The
abstract LEF gives every strap as a shape of the ``VDD`` or ``VSS`` pin. Below them the
straps drop onto the partitions' M6 straps and onto the top's M6 straps in its
channels and columns.

The unit's static IR drop is computed with every strap held at the supply, so
the SoC must feed every strap from above.

4.3  Static IR drop
-------------------

The Telluride-PFU Specification, section 7.2, limits the static drop to 3% of
the supply on each rail, measured from the M7 straps to the cells, and divides
it between the levels because their drops add. The budget is listed below,
with the drop at the typical supply of 0.70 V and the measured figures of the
runs named with them.

================  =====  ======  ===================================  ===============
Part              Share  Drop    Measured                             Run
================  =====  ======  ===================================  ===============
``pfu_lane``      1%     7 mV    ``VDD`` 0.36%, ``VSS`` 0.43%         release-1
``pfu_center``    1%     7 mV    ``VDD`` 0.51%, ``VSS`` 0.54%         release-1
``pfu_top``       2%     14 mV   ``VDD`` 0.88%, ``VSS`` 0.65%         release-1
unit in all       3%     21 mV   at most 0.99% (``u_center``, VSS)    release-1
SoC above M7      0%     0 mV
================  =====  ======  ===================================  ===============

The specification's budget spends the whole 3% inside the unit, so none of it
is left to the SoC. The drop of the SoC's own grid down to the M7 straps comes
on top of the unit's 3% and must be carried in the SoC's budget.

The drop assumes 4 mW for each ``fakeram7_64x256`` and 3 mW for each other
memory, 56 mW for the 16 memories. The whole unit took 159.6 mW in the
sustained workload (run release-1, item signoff-pfu_top). Both figures rest on the memories'
typical-only views and are estimates.


5  M7 tracks of the SoC
=======================

The SoC owns every third M7 track over the unit. M7 runs vertically on a
0.064 um pitch, and the SoC's tracks form 44 bands of 3.2 um (50 tracks)
repeated every 9.6 um (150 tracks) from the west edge. Band k covers x = 9.6k
to 9.6k + 3.2 um over the full height, for k = 0 to 43, and the last band ends
at x = 416.0 um. The bands take 140.8 um of the 421.20 um width (33.4%).

Inside the unit the bands are routing obstructions for both global and
detailed routing, and the unit has no shape in them. The abstract LEF leaves
the bands open, covers M7 between them and covers M1 to M6 over the whole
outline. The bands are fixed in the unit's own frame, so a mirrored placement
mirrors them as well.


6  Timing views and port budgets
================================

6.1  Views
----------

Each level has three Liberty models, one for each corner of section 4.1,
written from its routed database and the parasitics of its own extraction.
Each is written in an OpenROAD session of its own, because with several
corners loaded the fast model took the slow clock-to-output. The models are
written in the ``func`` mode, with no driver on the ports, and do not cover
scan shift, which is timed from the netlist, the SPEF and the ``shift`` SDC.

The models give the input pins no transition limit, and an arc's delay does
not follow the input's transition. The SDC of the top therefore sets the
kit's 320 ps limit on every pin of the design, and an SoC that uses the
unit's model must hold the unit's input pins to the same limit itself.

The memories have a typical view only, which is used at every corner with a
derate of 10% instead of 5%. Every arc through a memory, and every figure
that depends on one, is therefore an estimate.

6.2  Port budgets of the top
----------------------------

The budgets outside the unit assumed by its SDC and its sign-off limits are
listed below. Each delay holds each way, as the largest input and output
delay, and the smallest is 0.

===========================================  ===========  =====  ==========================
Ports                                        Clock        Mode   Delay outside the unit
===========================================  ===========  =====  ==========================
``pix_*``, ``hm_*``                          ``clk``      func   445 ps
``lbl_*``                                    ``clk``      func   555 ps
``reg_req``, ``reg_write``, ``reg_addr``,    ``reg_clk``  func   2.25 ns
``reg_wdata``, ``reg_ack``, ``reg_rdata``
``reg_rst_n``, ``scan_in[7]``,               ``reg_clk``  func   2.5 ns (half the period)
``scan_out[7]``
``rst_n``, ``scan_en``, ``test_mode``,       ``clk``      func   555.5 ps (half the period)
other ``scan_in`` and ``scan_out`` bits
every port, chain 7 on ``reg_clk``           both         shift  5 ns (half of 10 ns)
===========================================  ===========  =====  ==========================

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with
10 fF. The delays count from the mean arrival of the clock at the unit's
registers. The SDC takes as reference pin the register whose clock arrival is
nearest that mean, so the SoC balances its clock tree against the unit's
insertion delay of section 3.1. Every output of the unit is driven from a
flop.

The two clocks meet only inside the unit, at the register handshake, its
address, data and read data, and the two resets. The SDC of each mode bounds
these paths by ``set_max_delay`` of 1.111 ns without clock latency and removes
the hold checks between the clocks. An SoC that times the unit flat must keep
these exceptions, because a clock group in their place would drop the bound.

In ``func`` the setup check from every ``scan_in`` port is cut, at every level
(``set_false_path -setup -from [get_ports scan_in*]``), and its hold check is
kept. A scan input reaches only the SI pins of scan flops, and every scan flop
(``SDFHx1``) gives Q = SE ? SI : D, with SE tied to ``scan_en``, which ``func``
holds at 0. No value on a scan input can then reach a flop's state or an
output, so no setup check from these ports is a functional one. The library's
setup arcs on SI carry no condition on SE, which is why case analysis alone
does not remove them. The testbench drives every ``scan_in`` bit with a new
pseudo-random value in each clock cycle of every run and checks every output
against the reference model, on the RTL and on the synthesized and final
netlists. In ``shift`` the same paths are timed in full at 100 MHz, with hold
at the fast corner.

6.3  Partition budgets
----------------------

Every partition port is registered on the partition side. A partition keeps
40% of the period and leaves 60% outside, 666.6 ps in ``func`` and 6 ns in
``shift``, with the same driver and load as the top. These budgets are used by
the partitions' own sign-off and their views, and matter to the SoC only for a
hierarchical rerun.

6.4  Constraint files
---------------------

The SDC files take their reference pin from ``at_mean_arrival``, a procedure
of the sign-off command that they source from ``/opt/signoff/sdc.tcl``. A
flow without that file must replace each ``[at_mean_arrival CLOCK]`` with
``-clock CLOCK`` and a reference pin of its own choice, or with ``-clock CLOCK``
alone, in which case the delays count from the clock pin.

The reference pin is chosen once, when the SDC is read, from the clock
arrivals known at that moment. The SDC must therefore be read after the
parasitics. Read before them, the unit's flow took a register whose routed
clock came 30 ps after the mean, and saw every port path up to 30 ps better
than sign-off did.


7  Scan and test
================

Every flop of the unit is a scan flop on a chain, except the spare flops. The
unit has 48 chains, 8 at each level, on the ports listed below. The longest
chains come from the runs named with them.

==========================  ================  ==============================  ==========================
``scan_in``, ``scan_out``   Level             Clock                           Longest chain (run)
==========================  ================  ==============================  ==========================
7:0                         top's own flops   ``clk``, chain 7 ``reg_clk``    574 flops (top-route-16)
15:8                        ``u_center``      ``clk``                         785 flops (center-route-13)
23:16, 31:24, 39:32, 47:40  ``u_lane0`` to    ``clk``                         506 flops (lane-route-12)
                            ``u_lane3``
==========================  ================  ==============================  ==========================

The ``shift`` mode holds ``scan_en`` at 1 and runs both clocks at 100 MHz.
Chain 7 holds the ``reg_clk`` flops alone and no chain crosses between the
clocks. A chain holds at most 1,000 flops, so a full load takes at most 10 us,
and 7.85 us with the chains above. Clock gates take ``scan_en`` as their test
enable, so gated flops shift. Capture runs in the ``func`` mode, with
``scan_en`` and ``test_mode`` at 0. No logic of A0 reads ``test_mode``.

The chains are stitched after synthesis. The RTL ties ``scan_out`` to 0, so
the chains exist only in the netlists of section 9, which the SoC's test flow
must read. The spare flops stay off the chains, with their inputs tied, so
that B0 can join one to a chain through metal.

Spare cells take 3% of the cell area at each level, in clusters that hold a
``SDFHx1_ASAP7_75t_L`` scan flop, ``NAND2x1``, ``NOR2x1``, ``AOI21x1`` and
``OAI21x1`` gates and ``INVx1`` and ``INVx2`` inverters (all ``_ASAP7_75t_L``),
with a spare within 25 um of every flop. The spare-cell map of each level
lists every spare with its master, location and orientation, and the net that
it drives, or ``free``. The maps of A0 and of B0's center list every spare as
free.


8  Revisions A0 and B0
======================

B0 adds the three changes listed below to A0 by metal only, on A0's spare
cells. The center is unchanged.

=======================  ==============================  =====================================
Item                     A0                              B0
=======================  ==============================  =====================================
Nearest center in each   the nearest list entry,         instance 0 when the nearest squared
lane                     whatever its distance           distance is above 4,096 (more than
                                                         64 pixels), kept at exactly 4,096
Votes and trailer        every thing pixel with a        a far thing pixel is not counted,
                         center is counted               because instance 0 never is
``STATUS`` bit 7         reads 0                         ``LIST_FULL``, set on ``list_load``
                                                         with ``list_count`` equal to 32
``STATUS.PIX_FRAMING``   not set by ``pix_tlast`` on     set by ``pix_tlast`` on any beat of
                         beat 0 of a claimed frame       a claimed frame but the last
``ID``                   0x5046_0A00                     0x5046_0A00
=======================  ==============================  =====================================

``LIST_FULL`` stays set until a read of ``STATUS`` clears it. A set in the
cycle of a clearing read wins, so the bit stays 1 and the read returns its
value from before that cycle. ``rst_n`` clears it and ``reg_rst_n`` does not.
The B0 behaviour is specified in the Telluride-PFU Specification, section 8,
and the Telluride-PFU Interface document, sections 3.3 and 4.1. Because ``ID`` is the
same in both revisions, software cannot tell them apart by a register read.

B0 keeps A0's outline, pins, placement and every layer below M1. No cell is
moved or removed. The change lies in the metal and via layers, on spare cells
joined through metal. At the top, a new wire that would run more than 40 um
from its driver passes through a chain of spare inverters, except a branch of
up to 60 um without free inverters near its way, which is wired directly.
Besides the nets that the change connects, only the A0 nets with M1 or M2
wiring over a spare in use (in the lane, within 0.1 um of it) are routed
again, and every other A0 net keeps its wiring. The new ``LIST_FULL`` flop is the spare scan flop ``spare_31_645`` on an existing
``clk`` leaf and on one of the top's ``clk`` chains, which is then one flop
longer. Chain 7 is not touched. The SoC's floorplan and pin routing therefore
serve both revisions, while each revision has its own GDS, netlist, SPEF and
Liberty models.


9  Hand-off folder
==================

``make handoff`` gathers both revisions, and ``make handoff-a0`` and
``make handoff-b0`` one each, into ``build/handoff/a0`` and
``build/handoff/b0`` with one folder for each level. B0's ``pfu_center``
folder holds A0's center. A file is copied only when its content differs, and
each revision folder gets ``manifest.sha256`` with a SHA-256 line for every
file, which ``sha256sum -c manifest.sha256`` checks in that folder. The files
of a level are listed below.

=========================  ===================================================
File                       Contents
=========================  ===================================================
``LEVEL.odb``              OpenROAD database of the routed level
``LEVEL.gds``              layout, the top's with the partitions' layouts in
                           place
``LEVEL.lef``              abstract, M1 to M6 covered, the top's M7 as in
                           section 5
``LEVEL_slow.lib``         Liberty model at SS, 0.63 V, 100 C
``LEVEL_typ.lib``          Liberty model at TT, 0.70 V, 25 C
``LEVEL_fast.lib``         Liberty model at FF, 0.77 V, 0 C
``LEVEL.v``                routed netlist with scan chains, without tap, fill
                           and decap cells
``LEVEL.spef``             parasitics of the level's own nets
``LEVEL_func.sdc``         constraints of the functional mode
``LEVEL_shift.sdc``        constraints of scan shift
``LEVEL_spares.csv``       spare-cell map (spare, master, x_um, y_um,
                           orientation, drives)
=========================  ===================================================

The top's netlist and SPEF hold the partitions as cells. A flat analysis reads
the partitions' netlists as well, and their SPEF files under the instance
paths ``u_center`` and ``u_lane0`` to ``u_lane3``. The memories are abstracts
in this kit, so their cells in the GDS are empty.


10  Known limits and open items
===============================

A0 is release 1.1, commit ``564272d``. Its run release-2, one ``make -j 4
release`` on a clean checkout with an empty build folder, built both
revisions of every level and the hand-off folder, and gave SIGNOFF PASS in
the whole run and with ``--release`` for ``pfu_lane``, ``pfu_center`` and
``pfu_top``, and every own check passed (``runs/release-2.rst``). B0, with
the first-beat framing check of section 8, was made again by the ECO on
commit ``bf18917`` (``runs/pfu_top-b0-framing.rst``). Run release-3, one
``make -j 4 release`` on commit ``b21c14e`` in a build folder that stages
had already filled, judged both revisions together: all five
configurations give SIGNOFF PASS in the whole run and with ``--release``,
and every own check passes, B0's flat timing included
(``runs/release-3.rst``). No item stands in ``signoff/pending``.

The limits below hold for the hand-off as built.

- The memories have typical-only views, so arcs through them, power and the
  IR drop are estimates.
- The Liberty models cover the ``func`` mode only.
- The SDC files need the sign-off command's ``sdc.tcl`` (section 6.4).
- The memories' cells in the GDS are empty.
- The partitions' chains were shifted in simulation inside their own
  partitions only, and not through the top's ports.
- A register read that is open across ``rst_n`` can return the value from
  before the reset, as the Telluride-PFU Interface document states.
- ``ID`` does not tell A0 from B0.
- B0's routing is incremental on A0's database. In earlier repair trials, an
  incremental detailed route on the routed lane did not finish (runs
  lane-eco-1 and lane-eco-2).
