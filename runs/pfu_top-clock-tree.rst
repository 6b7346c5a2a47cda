pfu_top clock tree
==================

1. Design
---------

``flow/pfu_top/clock.tcl`` builds the top's trees on its placement. The
builder sees only the top's own flops and clock gates: the ``clk`` pins of the
five partitions and the ``rclk`` and ``wclk`` pins of the two histogram
memories leave the root first. Once the tree stands, each of those pins, and
the clock pin of each of the nine clock gates, is fed from the tree buffer
whose arrival at SS, plus the latency behind the pin, comes nearest the mean
arrival of the top's flops. The latency behind a partition is the insertion
delay of its slow timing view (``max_clock_tree_path``), behind a gate the
mean of its flops less its own arrival, and behind a memory nothing. A
``BUFx12f`` beside the tap drives the way to the pin, repeated every 60 um, so
that the tap's net gains one short input. Tree buffers whose loads see more
than 45 ps of slew at TT are then upsized to ``BUFx16f``. Setup is repaired at
SS and hold at FF with 6 ps of margin.

2. Development runs
-------------------

The script was developed on the placement of the previous pass (partition
views written from the placed partitions, camera IDs not yet registered).
Runs top-cts-dev-1 to top-cts-dev-7 of runs/runs.csv used that database, so
their slack figures differ from the final ones. They decided the structure
above, as the table below shows. Figures are at SS unless named otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - What was seen
     - Change that followed
   * - top-cts-dev-1
     - builder's, partitions as sinks
     - 59 delay buffers, 17 of them ahead of the register tree (about 300 ps);
       gated branch of the majority snapshot 190 ps ahead of it; setup
       -180.9 ps and hold -206.6 ps after the tree
     - partitions and memories off the root, fed from taps
   * - top-cts-dev-2
     - partitions on taps
     - the register tree lost its delay chain (mean 453 ps), but the
       snapshot branch stayed 190 ps early (setup -178.0 ps)
     - clock gates on taps too
   * - top-cts-dev-3
     - gates on taps, taps loaded directly
     - six gates on one tap net, 430 ps of slew at a gate pin, the snapshot
       flops 210 ps late (hold -131.5 ps)
     - one buffer beside each tap for each fed pin
   * - top-cts-dev-4
     - buffer at the tap, wire estimate 0.2 ps/um
     - a histogram memory fed over an unrepeated wire of 254 ps, setup
       -170.5 ps on its read path
     - ``repair_clock_nets -max_wire_length 60``
   * - top-cts-dev-5
     - as dev-4, long clock wires repeated by the repair command
     - the command also repeated the trunk, so the flops spread from 467 to
       704 ps; 199 ps of slew at the center's pin
     - own repeaters every 60 um on the fed pins only
   * - top-cts-dev-6
     - own repeated chains
     - after repair setup -86.4 ps and hold +0.3 ps; ``clk`` flops within
       182 ps, but a ``reg_clk`` leaf with 259 ps of slew at TT
     - ``-distance_between_buffers 60`` for the builder
   * - top-cts-dev-7
     - as dev-6, with ``-distance_between_buffers 60`` for the builder
     - the ``reg_clk`` leaf still at 288 ps of slew, and the lanes' flops
       45 to 77 ps after the top's mean
     - the builder's repetition dropped, tree buffers upsized where their
       loads see more than 45 ps
   * - top-cts-dev-8
     - as dev-6, with the upsizing
     - 24 buffers upsized, the ``reg_clk`` slew still 250 ps: its flops sit
       at the south pins (reset synchronizer, scan chain 7) and under the
       north register pins, so its leaves carry wires across the die
     - ``reg_clk``, ``reg_rst_n`` and scan chain 7 moved to the north edge
       beside the register pins

The table below gives the figures after the tree (placement parasitics, SS
setup and SS hold) and, where the run went on, after repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup after tree (ps)
     - Hold after tree (ps)
     - Setup after repair (ps)
     - Hold after repair (ps)
     - ``clk`` flop spread (ps)
     - Worst clock slew at TT (ps)
   * - top-cts-dev-1
     - -180.9
     - -206.6
     - not run
     - not run
     - not read
     - not read
   * - top-cts-dev-2
     - -178.0
     - -205.6
     - not run
     - not run
     - not read
     - not read
   * - top-cts-dev-3
     - -139.5
     - -204.2
     - not run
     - not run
     - not read
     - not read
   * - top-cts-dev-4
     - -170.5
     - -261.0
     - stopped (RSZ-0060)
     - stopped
     - not read
     - not read
   * - top-cts-dev-5
     - -108.1
     - -224.7
     - -54.1
     - +6.0
     - 404.5
     - 198.9
   * - top-cts-dev-6
     - -115.1
     - -254.4
     - -86.4
     - +0.3
     - 182.1
     - 258.8
   * - top-cts-dev-7
     - -159.7
     - -290.2
     - -131.0
     - +5.9
     - 138.6
     - 287.8
   * - top-cts-dev-8
     - -124.7
     - -262.7
     - -96.0
     - -0.3
     - 155.1
     - 250.0

Most of the remaining setup and hold misses of these runs were paths into
and out of the center, whose placement-based view claimed 388 ps of insertion
delay that no tap could meet, and the top's scan ports.

3. Trees kept in the channels
-----------------------------

After routing (run top-route-3) the top's ``clk`` flops spread over 735 ps
at SS, where the tree stage had shown 127 ps. The tree's root stood in the
channel east of the center, fed from the clock pin in the west channel, and
every tap chain and upper tree net ran straight across the center or a lane
in the estimate. The partitions block M1 to M6, so the router took each such
net around the partition::

   clk_regs root    clkbuf_regs_0_clk at (242.9, 100.7), fed by wire8045 at (155.2, 93.2)
   net8037          88 um apart across the center, 101.7 ps of wire delay at SS
   clknet_4_15__leaf_clk_regs   373.9 um routed for 8 pins

``flow/pfu_top/clock.tcl`` now keeps every clock net of the top inside one
channel. The top's flops are grouped by channel (west and east columns, the
two channels beside the center, north, south and the two halves of the
middle channel) and by 50 um pieces along it. Each piece gets a buffer at
its flops' centroid and a tree of its own (``clock_tree_synthesis
-clk_nets``), and so does each clock gate's output and ``reg_clk``. A root
buffer beside the ``clk`` pin then feeds every piece, partition, memory and
clock gate through a chain of repeaters every 60 um along the channel
centerlines: along the south channel, up a column, and along the
destination's channel. Extra stages beside the root make each chain's
arrival plus the latency behind its pin meet the latest of them, over five
rounds, with the latency behind a piece or gate measured with its chain in
place.

These development runs were made on scratch copies of the top's placement,
with the routed partitions' views of commit ``d8e1bf2``. Figures are after
the tree and its repair, on placement parasitics, SS unless named.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ps)
     - Hold at FF (ps)
     - ``clk`` flop range SS / FF (ps)
     - Worst clock slew at TT (ps)
     - Partitions against the flops' mean (ps)
   * - top-cts-ch-1
     - a tree per channel, latency behind measured before the chains
     - -19.4
     - +1.2
     - 131.0 / 73.5
     - 126.8
     - +105.7 to +130.0
   * - top-cts-ch-2
     - latency behind measured in every round
     - +0.2
     - +5.8
     - 46.6 / 49.7
     - 126.6
     - -17.1 to +3.5
   * - top-cts-ch-3
     - channels cut into 50 um pieces
     - -0.2
     - +6.0
     - 62.5 / 25.6
     - 23.6
     - -19.1 to +21.5

In top-cts-ch-1 a piece's latency was measured while its buffer hung on the
unbuffered clock net, whose slow input edge added about 100 ps, so the
chains aimed 100 ps late. In top-cts-ch-2 the trees of the north and south
channels had leaves 190 um long (``clknet_leaf_17_clk_region_south``, 19
pins from x = 59.6 to 249.7 um), which the 50 um pieces removed.

The placement of top-cts-ch-2 was taken on through global route (run
top-grt-ch-2). The chains kept their estimate there, 21 to 30 ps a stage
with no long wire, hold repair needed 300 endpoints and ended at +4.8 ps,
and setup was -382.8 ps (TNS -840.5 ps) on the record bus into
``u_lane1/rec_data``, whose registers sat beside ``u_lane0``. An inclusive
region for the 207 registers of each record bus in the channel over the
center was then tried in the floorplan (run top-gpl-region-1). Global
placement diverged on the region's own problem of 956 um2 in 8 x 2 bins::

   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan.

It diverged again with an initial density penalty of 1e-5 in place of the
default 8e-5, so the region was dropped and the record bus stays open.

4. Rebuilt top
--------------

``make pfu_top-grt`` on commit ``86e77e6`` (run top-route-4) built the top
with the channel tree, the corrected grid and hold repair at global route.
The table below gives its figures.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - ``clk`` flop range SS / FF (ps)
     - Worst clock slew at TT (ps)
     - Partitions against the flops' mean (ps)
   * - cts (placement parasitics)
     - -14.1
     - +5.7
     - 52.0 / 23.1
     - 23.6
     - -28.1 to +0.8
   * - grt (global-route parasitics)
     - -20.7 (TNS -48.9)
     - +4.9
     - not read
     - not read
     - not read

Global route had no overflow. Hold repair took 199 endpoints and finished;
in top-route-2 it had not finished a pass in 40 minutes. The three worst
setup endpoints are the record bus into ``u_lane1`` (-20.7 ps) and
``pix_tvalid`` into the ingress's pixel counters (-18.0 and -10.3 ps).
