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
