pfu_lane clock tree
===================

1. Design
---------

The lane clock tree is built on the placed lane (``place.odb``) by
``flow/pfu_lane/clock.tcl`` and written to ``cts.odb`` (``make pfu_lane-cts``).
The root is a ``BUFx12f`` and the tree uses ``BUFx4`` and ``BUFx8`` LVT
buffers, with leaf clusters of at most 20 flops within 40 um. The root nets
carry the builder's non-default rule (double spacing). Clock wires are
estimated with M5 resistance and capacitance, because the platform's default
clock wire is about 2.5 times as resistive.

The builder found three sink groups, which are listed in the table below.

.. list-table::
   :header-rows: 1

   * - Clock net
     - Sinks
     - Buffers
     - Levels
   * - ``clk`` (clock gate)
     - 1
     - 2
     - 1
   * - ``clk_regs``
     - 3,314
     - 187
     - 4
   * - ``u_list.list_clock`` (behind ``u_list.u_gate``)
     - 729
     - 42
     - 2

The 145 spare flops have their clock tied low and are not sinks.

2. Tile clocks
--------------

The builder puts macro clock pins on a tree of their own, which on ASAP7
clocks the memories well ahead of the flops. Both tile clock pins are
therefore taken off ``clk`` before the tree is built and joined afterwards
to the nearest leaf of the register tree that descends from ``clk`` through
buffers only:

::

   [INFO FLW-0021] u_tiles.g_tile\[0\].u_tile.u_ram/clk on clknet_leaf_38_clk_regs, 4.9 um away
   [INFO FLW-0021] u_tiles.g_tile\[1\].u_tile.u_ram/clk on clknet_leaf_43_clk_regs, 3.6 um away

The tiles are then clocked 17 ps after the register mean at SS (260.9
against 243.6 ps), within 20.8 ps of it.

3. Port budgets after the tree
------------------------------

The lane constraints count port delays from the mean clock arrival at the
registers, which exists only once the tree is built. The script sets
``::clock_tree_built`` and reads the constraints again after the tree and
before timing repair, so repair sees the port delays with their reference
pin and propagated clocks.

4. Hold repair
--------------

With the tree in place, hold failed at 1,477 endpoints, worst -45.5 ps. The
worst paths all run from an input port straight into its port register:

::

   Startpoint: rec_data[38] (input port clocked by clk)
   Endpoint: rec_data_q[38]_reg (rising edge-triggered flip-flop clocked by clk)
                                -45.5   slack (VIOLATED)

The input delay is 0 ps at the mean arrival for hold, and the port buffer
adds about 27 ps, so a port register clocked later than the mean by more
than that plus its hold time and the 8 ps uncertainty fails. Hold repair
at the fast corner, with a 6 ps margin for flat timing at the top, inserted
2,251 buffers. The worst hold path after repair is again a list input at
FF, at +6.0 ps. Setup did not move, and no setup repair was needed.

5. Results
----------

The table below compares the placement with the tree before and after
timing repair. Setup is read at SS and hold at FF, both with propagated
clocks after the tree. Latencies are the mean late arrival at the flops'
clock pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Tree
     - Tree and repair
   * - Setup WNS at SS (ps)
     - +70.0 (ideal clock)
     - +50.5
     - +50.5
   * - Setup TNS (ps)
     - 0
     - 0
     - 0
   * - Hold WNS at FF (ps)
     - +2.1 (ideal clock)
     - -45.5 (worst corner)
     - +6.0
   * - Hold WNS at SS and TT (ps)
     - not read
     - not read
     - +13.6, +8.6
   * - Cells
     - 27,409
     - 27,641
     - 29,892
   * - Cell area (um2)
     - 3,866
     - 3,907
     - 4,071
   * - Utilization
     - 54.1%
     - 54.7%
     - 57.0%

The clock figures of the final tree are given in the next table. The
spread is the range of late arrivals at SS, and the offsets are the largest
distance from the mean of all flops at SS and FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - Mean latency at SS, FF (ps)
     - 243.6, 121.0
     -
   * - Flop arrival spread at SS, FF (ps)
     - 32.9, 23.0
     -
   * - Port registers off the mean at SS, FF (ps)
     - 20.5, 12.3 (966 registers)
     - 30
   * - Clock-pin slew at TT (ps)
     - 51.1
     - 60
   * - Clock buffers
     - 231
     -
   * - Cells added by the stage
     - 2,483
     -

``report_clock_skew`` gives 67.6 ps at SS with the 5% derates applied early
and late, and its worst pair is the clock gate's enable path
(``list_load_q_reg`` to ``u_list.u_gate.u_icg``), which is not a register
pair. The stage ran in 176 s on four threads.

6. Failures and open points
---------------------------

The first run stopped in the tree builder with
``CTS-0118 No phyiscal master cell found for dummy cell
CKINVDCx6p67_ASAP7_75t_R`` after it had built every branch. The cell has a
LEF in the kit, and the cause was not traced. The tree is now built with
``-dont_use_dummy_load``, so the builder balances without dummy loads.

An early sign-off run on ``cts.odb`` (``signoff run signoff/pfu_lane.toml
--early``) passed its lock, taps, exceptions, constrained and sdc checks, so
the new buffers sit on rows and the constraints still match the netlist. Its best verdict
is partial, because slack and clocks are judged only on a routed layout.

The following were not run on ``cts.odb``: full sign-off, a global route for
congestion, and the layout picture with the clock net highlighted (net
selection is available only in the GUI, and an off-screen GUI session did
not write the image). The partition views for the top are still written
from ``place.odb``. The clock figures come from the stage's own script and
placement parasitics, and are estimates until the routed layout is
extracted. The tiles have a typical view only, so their figures are
estimates as well.
