pfu_center clock tree
=====================

1. Design
---------

The center clock tree is built on the placed center (``place.odb``) by
``flow/pfu_center/clock.tcl`` and written to ``cts.odb``
(``make pfu_center-cts``). It uses the lane's settings: a ``BUFx12f`` root,
``BUFx4`` and ``BUFx8`` LVT buffers, leaf clusters of at most 20 flops within
40 um, the builder's non-default rule on the root nets and clock wires
estimated on M5.

The builder found six sink groups, which are listed in the table below.

.. list-table::
   :header-rows: 1

   * - Clock net
     - Sinks
     - Buffers
     - Levels
   * - ``clk`` (four clock gates)
     - 4
     - 3
     - 1
   * - ``clk_regs``
     - 3,458
     - 202
     - 4
   * - ``u_list.g_copy[0..3].u_gate.gclk``, each
     - 704
     - 41
     - 2

The 192 spare flops have their clock tied low and are not sinks.

2. Line buffer clocks
---------------------

The six ``fakeram_256x64`` clock pins are taken off ``clk`` before the tree
is built and joined afterwards to the nearest register leaf, as in the lane.
On the first run the nearest leaf of ``u_lines.g_buffer[4]`` was a leaf of
the list copy behind ``u_list.g_copy[1].u_gate``:

::

   [INFO FLW-0021] u_lines.g_buffer\[4\].u_line.u_ram/clk on clknet_leaf_34_u_list.g_copy\[1\].u_gate.gclk, 7.9 um away

That would have clocked a line buffer from a gated clock. The script now
takes only leaves whose chain of buffers leads back to the memory's own
clock net, and the same memory went to a leaf 11.7 um away:

::

   [INFO FLW-0021] u_lines.g_buffer\[4\].u_line.u_ram/clk on clknet_leaf_58_clk_regs, 11.7 um away

The line buffers are clocked 24 ps after the register mean at SS (311.1
against 287.1 ps), and the latest is 29.6 ps after it.

3. Timing repair
----------------

The constraints are read again after the tree with ``::clock_tree_built``
set, as in the lane. Hold then failed at 447 endpoints, worst -59.2 ps at
SS, on the scan inputs into the first flop of a chain and on ``rst_n``:

::

   Startpoint: scan_in[0] (input port clocked by clk)
   Endpoint: group_score[10]_reg (rising edge-triggered flip-flop clocked by clk)
                                -59.2   slack (VIOLATED)

Hold repair at the fast corner with a 6 ps margin inserted 615 buffers. The
worst hold path after repair is a shift in the list copy at FF, at +5.8 ps.
The worst setup path is the same input port path as at placement
(``hmin_valid`` to ``beat_height[11]_reg``), which lost 28.6 ps to the
propagated clock. No setup repair was needed.

4. Results
----------

The table below compares the placement with the tree before and after
timing repair. Setup is read at SS and hold at FF, both with propagated
clocks after the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Tree
     - Tree and repair
   * - Setup WNS at SS (ps)
     - +83.9 (ideal clock)
     - +55.3
     - +55.3
   * - Setup TNS (ps)
     - 0
     - 0
     - 0
   * - Hold WNS at FF (ps)
     - +0.1 (ideal clock)
     - -59.2 (worst corner)
     - +5.8
   * - Hold WNS at SS and TT (ps)
     - not read
     - not read
     - +9.7, +10.3
   * - Cells
     - 35,891
     - 36,264
     - 36,879
   * - Cell area (um2)
     - 4,766
     - 4,835
     - 4,880
   * - Utilization
     - 52.1%
     - 52.8%
     - 53.3%

The clock figures of the final tree are given in the next table, measured
as for the lane.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - Mean latency at SS, FF (ps)
     - 287.1, 142.9
     -
   * - Flop arrival spread at SS, FF (ps)
     - 51.7, 28.3
     -
   * - Port registers off the mean at SS, FF (ps)
     - 24.4, 12.6 (2,959 registers)
     - 30
   * - Clock-pin slew at TT (ps)
     - 52.1
     - 60
   * - Clock buffers
     - 369
     -
   * - Cells added by the stage
     - 988
     -

The flops off the mean by most are 28.6 ps from it at SS, so the port
registers have only 5.6 ps in hand at that corner. The stage ran in 206 s on
four threads.

5. Open points
--------------

An early sign-off run on ``cts.odb`` (``signoff run signoff/pfu_center.toml
--early``) passed its lock, taps, exceptions, constrained and sdc checks.
Full sign-off, a global route for congestion and the layout picture were not
run on ``cts.odb``, and the partition views for the top are still written from
``place.odb``. The figures rest on placement parasitics and on line buffers
with a typical view only, so they are estimates.
