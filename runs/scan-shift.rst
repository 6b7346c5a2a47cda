Scan shift at placement
=======================

1. Run
------

``make scan-shift LEVEL=<level>`` traces every chain of the placed database
from its ``scan_in`` port through the SI and QN pins of the scan flops to its
``scan_out`` port, writes the netlist, and shifts a pattern of the chain's
length plus 16 bits through it in Icarus with the kit's cell models, with
``scan_en`` held at 1 and one clock domain shifting at a time at 10 ns. Every
bit must come back after exactly the chain's length, inverted when the chain
holds an odd number of inverting stages. At the top only the top's own chains
(``scan_in[7:0]`` to ``scan_out[7:0]``) are simulated, with the partitions as
empty stubs, so chains 8 to 47 are checked only inside their own partitions.

2. Results
----------

The table below gives the chains of each placed level (runs lane-final,
center-final and top-final). Every chain passed both the trace and the shift.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops a chain
     - Clock
     - Flops on chains
     - Spare flops (off chain)
     - Flops on no chain
   * - ``pfu_lane``
     - 8
     - 506 (chain 7: 501)
     - ``clk``
     - 4,043
     - 145
     - 0
   * - ``pfu_center``
     - 8
     - 785 (chain 7: 779)
     - ``clk``
     - 6,274
     - 192
     - 0
   * - ``pfu_top`` (own)
     - 8
     - 572 (chain 6: 568, chain 7: 73)
     - ``clk``, chain 7 ``reg_clk``
     - 4,073
     - 154
     - 0

The longest chain holds 785 flops, under the limit of 1,000. The top has four
synchronizer first stages (``u_reg_port.u_acknowledge_sync.meta_reg``,
``u_regs.u_request_sync.meta_reg``, ``u_reset.u_clk_sync.meta_reg`` and
``u_reset.u_reg_sync.meta_reg``), and no chain ends on one. Spare flops are
left off the chains on purpose, with all their inputs tied, so that B0 can
join one to a chain through metal.

3. Failing runs
---------------

``make scan-shift-bad`` swaps the SI pins of two neighbouring flops on chain 0
of a copy in memory. On the lane it failed as it must:

::

   FAIL coverage 4188 flops, 4042 on chains, 145 spare, 1 on no chain (u_distance.g_unit\[2\].high_square_y\[12\]_reg)
   SCAN SHIFT FAIL

With ``SCAN_SHIFT_BREAK=se`` one flop's scan enable is left open, which the
trace passes and only the shift catches:

::

   FAIL chain_0 506 flops clk parity 0 522 of 522 bits wrong, first bit 0
   SCAN SHIFT FAIL

4. Not checked
--------------

The shift ran without delays, so hold on the scan paths is not checked here.
The partitions' chains were not shifted through the top, and the capture
cycle was not simulated.
