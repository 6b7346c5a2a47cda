Synthesis cell counts
=====================

1. First synthesis
------------------

Each level was mapped on its own by yosys to the ASAP7 SS 0.63 V 100 C
libraries (LVT and RVT offered, abc delay target 1,000 ps), with the kit's
adder map left out and DFFHQx4 barred. The top was mapped with ``pfu_lane`` and
``pfu_center`` as black boxes. The table below gives the first synthesis of the
complete RTL of each level, before the scan swap.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Standard-cell area (um2)
     - Memories
     - Locked ``cells``
   * - ``pfu_lane``
     - 22,481
     - 3,888
     - 3,173
     - 2 x ``fakeram7_64x256``
     - 40,000
   * - ``pfu_center``
     - 24,939
     - 6,274
     - 3,574
     - 6 x ``fakeram_256x64``
     - 40,000
   * - ``pfu_top``
     - 16,977
     - 4,260
     - 2,471
     - 2 x ``fakeregfile_128x64``
     - 20,000

Every level maps to LVT cells only, because abc takes the faster flavor
wherever both are offered. The share of SLVT cells is therefore zero, well
inside the specification's 28%. The single RVT cell of each level is the clock
gate that the RTL instantiates (``ICGx1_ASAP7_75t_R``).

2. Later synthesis
------------------

The RTL changed while the flow was brought up, and synthesis later mapped
every adder with a Sklansky prefix carry ahead of abc. The counts below are
those of the synthesis that the placement records rest on.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Standard-cell area (um2)
   * - ``pfu_lane``
     - 22,684
     - 4,043
     - 3,248
   * - ``pfu_center``
     - 24,610
     - 6,274
     - 3,560
   * - ``pfu_top``
     - 16,078
     - 4,073
     - 2,348
