===========================
Telluride-PFU Specification
===========================

1  Design
=========

Telluride-PFU is the panoptic fusion unit of the automotive segmentation NPU.
For each frame of one of eight cameras it takes the NPU's center heatmap and
the per-pixel class logits and offsets, and returns a 16-bit panoptic label for
each pixel, followed by the majority class of each instance found in the
frame. The unit is built in ASAP7 for a 900 MHz clock as three hardened levels:
the top ``pfu_top``, the center partition ``pfu_center`` and four instances of
the lane partition ``pfu_lane`` (``u_lane0`` to ``u_lane3``).

A frame's heatmap arrives first. The center partition finds the peaks of the
heatmap with a 7x7 maximum filter and keeps the 32 strongest in a sorted list,
which the top loads into all four lanes. The pixel records of the same frame
then stream in at one pixel per cycle, and pixel k goes to lane k mod 4. Each
lane finds the argmax class of its pixel and, for a thing class, the list entry
nearest to the pixel's offset vote. The top joins the four lane results into
one label beat, counts each thing vote in an instance-by-class histogram, and
after the frame's last label beat sends eight trailer beats with the majority
class of each instance.

The levels and their memories are listed in the table below. Cell counts are
the estimates of the plan and are replaced by the figures of the first
synthesis.

==============  =========  ===============  ====================================
Level           Instances  Estimated cells  Memories
==============  =========  ===============  ====================================
``pfu_top``     1          10,000 own       2 x ``fakeregfile_128x64`` (histogram)
``pfu_center``  1          20,000           6 x ``fakeram_256x64`` (line buffers)
``pfu_lane``    4          20,000 each      2 x ``fakeram7_64x256`` (record tiles)
==============  =========  ===============  ====================================

The lane parameter ``NUM_DU`` sets the number of distance units in a lane. It
is 8 and is not overridden at instantiation. Values from 4 to 8 are legal, and
a lane then spends ceil(32 / ``NUM_DU``) cycles on each record, so the unit
runs at one pixel per cycle at 8 and at half a pixel per cycle at 4.

The ports, the stream formats, the register map and the behaviour seen at the
ports are specified in the Telluride-PFU Interface document, sections 2 to 7.
This document holds the rules of the function and of the implementation.


2  Function
===========

2.1  Frames
-----------

A frame is one heatmap and one pixel frame from the same camera, of W x H
pixels. W is a multiple of 8 from 8 to 2048 and H is from 1 to 2048. Pixel k of
a frame lies at x = k mod W and y = k div W. Frame size and threshold are
latched at the heatmap's first beat, travel through the center and come back
with the frame's list. The thing-class mask is latched when the pixel frame
claims its list and reaches the lanes with ``list_load``. A register write
therefore does not change a frame that has started. The moments of latching, as
seen at the ports, are given in the Telluride-PFU Interface document,
section 3.

2.2  Peaks
----------

Let s(x, y) be the unsigned 8-bit score of pixel (x, y). The window of a pixel
p is the 7x7 square centred on p, clipped to the frame, so it holds only pixels
of the same frame with 0 <= x < W and 0 <= y < H. Pixel p is a peak when
s(p) > ``THRESHOLD`` and, for every other pixel q in its window, either
s(q) < s(p), or s(q) = s(p) and q comes after p in raster order (q.y > p.y, or
q.y = p.y and q.x > p.x). Equivalently, p is a peak when its
key {s, ~y[10:0], ~x[10:0]} is the largest key of its window.

A rectangular plateau of equal scores, with no higher score in the window of
its top-left pixel, gives one peak at that top-left pixel. For example, scores
of 200 at (100, 50) and (101, 50) give one peak at (100, 50), and five equal
scores at x = 4 to 8 of one row give one peak at x = 4. A plateau of any other
shape gives a peak at each of its pixels that has no equal score earlier in
raster order inside its own window. A plateau made of the column x = 10,
y = 0 to 4, and the row y = 4, x = 6 to 10, therefore gives two peaks, at
(10, 0) and at (6, 4).

2.3  Center list
----------------

Peaks are offered to the sort in raster order. The list keeps the 32 highest
scores, strongest first. Among equal scores the earlier peak in raster order
ranks first, so a later peak of equal score is placed after them. When the list
is full, a new peak enters only when its score is above that of entry 31, and
entry 31 then drops out. ``list_count`` is the number of peaks, limited to 32.

A list entry is {y[10:0], x[10:0]}. Entry i lies at bits 22i+21:22i of the
704-bit ``list_coord``. Entries at or beyond ``list_count`` carry no meaning at
the ports and are driven as zeros.

2.4  Class and vote
-------------------

The class of a pixel is the index of the largest of its 19 signed logits, and
the lowest index on a tie. The vote is vx = x + dx and vy = y + dy in 17-bit
signed arithmetic, with x and y zero-extended and dx and dy sign-extended, so
no overflow is possible. For list entry i = {cy, cx} the squared distance is
computed exactly as::

    d(i) = (vx - cx)^2 + (vy - cy)^2

Because \|vx - cx\| <= 34,815, each square fits in 31 bits and d(i) fits in
32 bits. In pass j, distance unit u handles entry
i = j x ``NUM_DU`` + u, and the entry is valid when i < ``list_count``.

2.5  Thing classes
------------------

Class c is a thing class when ``THING_MASK[c]`` is set and fewer than eight
lower mask bits are set. Its histogram column is the number of set mask bits
below c. At most eight classes are thing classes, and the classes of any set
bits past the eighth count as stuff. Column j of a frame maps back to the class
of the (j+1)-th set bit of that frame's mask.

2.6  Nearest center
-------------------

The nearest center is the valid entry with the smallest d(i), and the lower i
on a tie. A pixel of a thing class gets instance i + 1 when the list has at
least one valid entry, and instance 0 otherwise. A pixel of a stuff class gets
instance 0. The pixel is counted as a vote when its class is a thing class and
its instance is not 0. The pixel's label is {class[7:0], instance[7:0]}. In B0
a thing pixel whose nearest entry is far gets instance 0 (section 8.1).

Validity, thing flag and column are taken when the pixel's passes read the
lane's list register, and they travel with the pixel from then on. A
``list_load`` that follows the pixel's last pass does not change the pixel.

2.7  Histogram
--------------

The top counts votes in two ``fakeregfile_128x64`` banks, used in turn by
frame. The first frame after reset uses bank 0. The count of instance n (1 to
32) and column c (0 to 7) lies in word 3(n - 1) + c div 3, in field
f = c mod 3 at bits 21f+20:21f. Bit 63 is unused, and a frame uses 96 words.

Each counter is 21 bits wide and saturates at 2^21 - 1 (2,097,151). The bank
takes one read-modify-write per cycle. Votes to one word in consecutive cycles,
or two cycles apart, are forwarded, so every vote counts. The four votes of a
label beat enter one per cycle.

After a frame's last vote is written, its bank is cleared (96 words to zero) on
the bank's write port during the next frame. The clear and the votes of the
next frame never meet, because that frame uses the other bank. After reset both
banks are cleared before ``pix_tready`` can rise.

2.8  Majority and trailer
-------------------------

For each instance the top keeps a running majority {best count[20:0],
best column[2:0], any} in flops. After each vote to instance n and column c with
new count v, the entry takes (v, c) and sets ``any`` when ``any`` was clear,
when v is above the best count, or when v equals it and c is below the best
column. The lowest column, and so the lowest class, wins a tie. The result
depends only on the final counts and not on the order of the votes.

After the frame's last vote, the 32 entries are copied to a snapshot together
with the frame's column-to-class map and camera, and the running state is
cleared for the next frame. The trailer entry of instance n is
{class[7:0], n[7:0]}, where the class is the mapped class of the best column,
or 8'hFF when the instance got no vote.


3  Throughput
=============

At ``NUM_DU`` = 8 a lane spends 4 cycles on a record, and the four lanes
together take one pixel per cycle. The lanes have no spare rate, so any cycle
lost at a frame boundary is never made up. Three limits act on back-to-back
frames:

- Frame boundary. Between the last pass of one frame and the first pass of the
  next lie ``list_done``, the list load and its register stages, at most
  8 cycles. A frame of P pixels therefore runs at P / (P + 8) pixels per cycle,
  and 0.99 needs P >= 792.
- Histogram bank reuse. A bank is used again two frames later and needs its 96
  clear cycles in between. The clear starts after the last vote of its frame is
  written, and the list load of the frame two later waits until it has ended.
  The frame in between must keep the lanes busy for 96 cycles plus the latency
  from a lane's last pass to the last histogram write. A frame of fewer than 96
  pixels (8 x 8, for example) in between delays the next list load.
- Center. A heatmap of W x H takes about W x H / 4 + 3W / 4 cycles, at one beat
  every two cycles plus the flush of the last three rows, against W x H cycles
  for its pixels. For any H >= 1 this is no longer than the pixel frame, and
  the center works on frame N+1 while the lanes work on frame N.

The binding limit is the frame boundary. The smallest frame that runs at 0.99
pixels per cycle has 792 pixels. The bank reuse binds only far below that,
and the center not at all. The sustained workload (frames of at least 4,096 pixels, sources
always valid, sink always ready) must show at least 0.99 pixels per cycle,
measured at the label port as four labels a beat over the cycles from the
first to the last label beat, and no frame boundary may cost more than 8
cycles. The pixel port is not used for the figure, because the 128-record
rings of the lanes absorb the boundary cost of a short run there. A
4,096-pixel frame gives 4,096 / 4,104 = 0.998.


4  Partitions
=============

4.1  Boundary rules
-------------------

Each partition input is registered once on entry and each partition output
comes from a flop, except ``clk``, ``scan_en``, ``test_mode``, ``scan_in`` and
``scan_out``, and the lane's ``list_count``, ``list_mask`` and ``list_coord``.
The lane loads those three at the end of the cycle after ``list_load``, and the
top holds them through that cycle. The ``rst_n`` of a partition is driven by a
top flop and registered once more inside the partition. A transfer between
levels is a push with credits or a single-cycle pulse, so the register stages
on both sides never lose or duplicate a transfer.

4.2  Lane partition
-------------------

The lane units are listed below.

=================  ===========================================================
Unit               Function
=================  ===========================================================
``lane_tiles``     two tiles behind ``pfu_sram_tile`` forming one ring of 128
                   records (tile 0 holds slots 0 to 63, tile 1 slots 64 to 127)
``lane_argmax``    argmax of the 19 logits
``lane_vote``      vote coordinates
``lane_list``      list register (704 bits, count and mask), loaded on
                   ``list_load``
``lane_distance``  ``NUM_DU`` pipelined squared-distance units
``lane_nearest``   minimum over the units, then a running minimum
                   {distance[31:0], rank} over the passes
``lane_result``    result register, loaded in the cycle after the last pass
=================  ===========================================================

The lane ports are listed below. ``NUM_DU`` is the only parameter.

=====================  =====  =====  ==========================================
Port                   Dir    Width  Description
=====================  =====  =====  ==========================================
``clk``, ``rst_n``     in     1
``scan_en``            in     1
``test_mode``          in     1
``scan_in``            in     8      scan chain inputs
``scan_out``           out    8      scan chain outputs, tied 0 in RTL
``rec_valid``          in     1      pulse, one record in this cycle
``rec_data``           in     184    bits 183:0 of the pixel beat
``rec_x``, ``rec_y``   in     11     pixel coordinates
``rec_last``           in     1      the lane's last record of its frame
``rec_credit``         out    1      pulse, one ring slot freed
``list_load``          in     1      pulse, load the list register
``list_count``         in     6      valid entries, 0 to 32, loaded at the end
                                     of the cycle after ``list_load``, held by
                                     the top through that cycle
``list_mask``          in     19     thing-class mask of the frame, loaded and
                                     held as ``list_count``
``list_coord``         in     704    list entries (section 2.3), loaded and
                                     held as ``list_count``
``list_done``          out    1      pulse, the frame's last pass has read the
                                     list
``res_valid``          out    1      pulse, one result in this cycle
``res_class``          out    5      argmax class, 0 to 18
``res_instance``       out    6      instance, 0 to 32
``res_vote``           out    1      set for a thing-class pixel whose list
                                     has at least one entry. The top counts
                                     the pixel only when ``res_instance`` is
                                     also not 0.
``res_column``         out    3      histogram column, valid with ``res_vote``
``res_last``           out    1      the lane's last result of the frame
``res_credit``         in     1      pulse, one result FIFO slot freed
=====================  =====  =====  ==========================================

The top starts with 128 record credits for each lane, and the lane starts with
8 result credits. A slot of the ring is freed when its record has been read
from the tile into the pipeline. The lane takes a record from the ring only
while it holds a result credit, which it reserves at that moment, so its
pipeline never stalls. Records of the next frame wait in the ring until
``list_load``. After the last pass of its ``rec_last`` record has read the list,
the lane pulses ``list_done`` once and takes no further record until the next
``list_load``. After reset the lane has no list and waits for ``list_load``.

The top sends a lane at most one record every four cycles, and the rate of
ceil(32 / ``NUM_DU``) cycles a record holds for that spacing. Records in
consecutive cycles are handled correctly but more slowly, because their writes
take the tile port from reads.

``rec_last`` is set on each lane's last record of the frame, that is for
pixels k >= W x H - 4.

4.3  Center partition
---------------------

The center units are listed below.

================  ============================================================
Unit              Function
================  ============================================================
``center_lines``  six line buffers behind ``pfu_sram_line``, rotated by row,
                  one read cycle and one write cycle per beat
``center_vmax``   key maximum over seven rows for the eight columns of a beat
``center_hmax``   sliding key maximum over seven columns and the peak test
``center_sort``   candidate queue and the sorted list of 32 {score, y, x}
``center_list``   the finished list, count, camera and frame size, with one
                  copy of the coordinates for each lane
================  ============================================================

The center takes at most one heatmap beat every two cycles, because each beat
needs one read cycle and one write cycle of the single-port line buffers. One
line-buffer word holds one beat, so 256 words hold a row of 2048 pixels. The
last three rows of a frame are flushed with the window clipped. The frame's
list is final when all peaks of its last row are inserted. It then moves into
``center_list`` when that is free. Otherwise the sort waits, and when its
candidate queue is full the input FIFO fills and ``hmin_credit`` stops.

The center ports are listed below.

=========================  =====  ======  =====================================
Port                       Dir    Width   Description
=========================  =====  ======  =====================================
``clk``, ``rst_n``         in     1
``scan_en``                in     1
``test_mode``              in     1
``scan_in``                in     8       scan chain inputs
``scan_out``               out    8       scan chain outputs, tied 0 in RTL
``hmin_valid``             in     1       pulse, one heatmap beat
``hmin_data``              in     64      eight scores
``hmin_first``             in     1       first beat of the heatmap frame
``hmin_last``              in     1       beat W x H / 8 of the frame
``hmin_camera``            in     3       valid with ``hmin_first``
``hmin_width``             in     12      valid with ``hmin_first``
``hmin_height``            in     12      valid with ``hmin_first``
``hmin_threshold``         in     8       valid with ``hmin_first``
``hmin_credit``            out    1       pulse, one slot of the 4-beat input
                                          FIFO freed
``list_valid``             out    1       level, a finished list is held
``list_taken``             in     1       pulse, the lanes load this list now
``list_count``             out    6       valid entries
``list_camera``            out    3       camera of the list's frame
``list_width``             out    12      frame width latched at the first beat
``list_height``            out    12      frame height latched at the first beat
``list0_coord`` to         out    704     four equal copies, one for each lane
``list3_coord``                           (section 2.3)
=========================  =====  ======  =====================================

The top starts with 4 heatmap credits. After a ``list_taken`` pulse in cycle t
at the center's port, ``list_valid`` is low at the center's output in cycles
t+2 and t+3 at least, and the list outputs change no earlier than t+3. The top
does not look at ``list_valid`` in the three cycles after it pulses
``list_taken``. The list outputs must stay stable from the rise of
``list_valid`` to the end of cycle t+2, because the lanes register
``list_load`` in cycle t+1 and load ``list_coord`` at the edge that ends
cycle t+1.

4.4  Top
--------

The instances of the top are listed below.

===============  ================  ============================================
Instance         Unit              Function
===============  ================  ============================================
``u_reset``      ``top_reset``     reset synchronizers and registered copies
``u_reg_port``   ``top_reg_port``  register front end on ``reg_clk``
``u_regs``       ``top_regs``      registers and the ``clk`` side of the
                                   register handshake
``u_ingress``    ``top_ingress``   skid buffers, framing, pixel coordinates,
                                   list claim
``u_dispatch``   ``top_dispatch``  record bus, lane strobes, record credits
``u_list``       ``top_list``      list load, lane done flags, bank-clear
                                   interlock
``u_merge``      ``top_merge``     lane result FIFOs, label beats, votes in
                                   sequence
``u_hist``       ``top_hist``      two histogram banks, read-modify-write,
                                   forwarding, clear
``u_majority``   ``top_majority``  running majority, snapshot, trailer data
``u_egress``     ``top_egress``    label stream and trailer
``u_center``     ``pfu_center``    center partition
``u_lane0..3``   ``pfu_lane``      lane partitions, ``NUM_DU`` = 8
===============  ================  ============================================

The record bus carries {data[183:0], x, y, last} with a strobe for each lane,
and lane k gets pixel k mod 4. The bus is driven from two copies of the record
register, one for lanes 0 and 1 in the north channel and one for lanes 2 and 3
in the south channel. One credit counter (0 to 128) is kept for each lane.

``top_list`` keeps one done flag for each lane, set by ``list_done`` and set
for all four lanes after reset. It pulses ``list_load`` to the four lanes
(with ``list_count`` from the center and the claimed ``THING_MASK``) and
``list_taken`` to the center in the same cycle, when all of the following hold:

- all four done flags are set,
- the center holds a list,
- a pixel frame has claimed that list,
- the histogram bank that the frame will use is completely clear.

The done flags are then cleared, and the top records the loaded frame's camera,
column-to-class map and bank. Each frame's map stays with its majority snapshot
until its trailer has been sent.

``top_merge`` holds a FIFO of 8 results for each lane and pulses ``res_credit``
when an entry leaves. When all four FIFO heads are present and the egress has
room, the heads form one label beat (lane k gives label k) and their four votes
enter the histogram one per cycle. A result with ``res_vote`` low, or with
instance 0, is not counted. The last beat of a frame (``res_last`` on all four
heads) is held until the previous frame's trailer has left the egress.
``top_egress`` holds a FIFO of at least 4 beats, so the next frame's labels can
queue while a trailer goes out.


5  Clocks, resets and test
==========================

5.1  Clocks and modes
---------------------

The clocks are listed below. They are asynchronous to each other, and there
is no generated or divided clock.

===========  ==========  ========  ============================================
Clock        Frequency   Period    Reaches
===========  ==========  ========  ============================================
``clk``      900 MHz     1.111 ns  all levels
``reg_clk``  200 MHz     5.0 ns    the register front end of the top only
===========  ==========  ========  ============================================

Timing is signed off in two modes. The ``func`` mode holds ``scan_en`` and
``test_mode`` at 0. The ``shift`` mode holds ``scan_en`` at 1 and runs both
clocks at 100 MHz (10 ns). Setup is checked at SS (0.63 V, 100 C) and hold at
SS and FF, with 33 ps setup and 8 ps hold uncertainty and 5% OCV.

At the top no clock wire crosses a partition, because the partitions block M1
to M6 and such a wire is routed around them. The top's flops are grouped by
channel, and by pieces of at most 50 um along it, and each piece has a tree of
its own. A root buffer beside the ``clk`` pin feeds every piece, partition,
histogram memory and clock gate through its own chain of repeaters, one every
60 um along the channel centerlines. Extra delay stages, spread evenly along
the chain with its repeaters, set each chain's delay, so that its arrival plus
the latency behind its pin equals the latest of them. That latency is a partition's insertion delay from its slow
timing view, the tree of a piece or gate, and nothing for a memory. The
center is balanced 50 ps later than the rest at SS. Its list copies sit on a
shallow branch of its own tree, so without the offset its list outputs reach
the lanes' list flops about 95 ps before those flops' clock at FF, and the
hold of those paths rests on the lanes' derated trees.

The partitions' timing views give their input pins no transition limit, so
the top's constraints set the kit's 320 ps limit on every pin of the design.
A top wire into a partition pin is buffered to that limit like any other.

The only crossings between the clocks are the register handshake, its address,
data and read data (held stable while the handshake level is up), and the two
resets. The synchronizers are ``pfu_sync`` (two flops, no reset).

5.2  Resets
-----------

Both resets are active low and asynchronous at the ports. Each is synchronized
in its own domain by ``pfu_sync`` and used as a synchronous reset, because no
ASAP7 scan flop has an asynchronous reset. Every flop has a synchronous reset
or none. The reset paths are listed below.

=============  ===========  ====================================================
Reset          Domain       Path
=============  ===========  ====================================================
``rst_n``      ``clk``      two synchronizer flops, then one registered copy for
                            the top's own logic and one for each partition,
                            which registers it once more on entry
``reg_rst_n``  ``reg_clk``  two synchronizer flops, used by the front end
=============  ===========  ====================================================

A partition therefore enters and leaves reset one cycle after the top's own
logic. The outcome of each reset at the ports is given in the Telluride-PFU
Interface document, section 6.

``rst_n`` alone resets all ``clk`` state: the center, the lanes, the top's own
units, the registers to their reset values, ``STATUS``, ``FRAME_COUNT``, the
credit counters, the done flags and both histogram banks, which are then
cleared. Frames in flight are lost. The ``reg_clk`` front end is not touched,
so a register transfer that it holds open is completed after the reset.

``reg_rst_n`` alone resets the ``reg_clk`` front end. A transfer that it held
open is dropped from the requester's side, and is carried out once on the
``clk`` side if the request had already reached it. After the reset the front
end waits until the ``clk``-side acknowledge level is low before it takes a
request. No ``clk`` state is touched.

5.3  Minimum reset lengths
--------------------------

``rst_n`` must be low for at least 24 ``clk`` cycles (26.7 ns), and
``reg_rst_n`` for at least 4 ``reg_clk`` cycles (20 ns).

Each reset is asynchronous to the clock that samples it, so its first edge can
be lost to metastability. One cycle of synchronized reset clears each flop that
has a reset, and a partition is reset one cycle after the top, so that a credit
or strobe still in flight between levels is dropped on both sides and the
credit counters restart from their reset values.

The length of ``rst_n`` is set by the register handshake, which it must clear
although the front end is not reset. When ``rst_n`` meets a transfer that the
``clk`` side has just answered, the acknowledge level falls at the reset and
rises again when the ``clk`` side repeats the access after the reset. The front
end must see the level low in between, so that it never samples the read data
while a repeated access changes it. Seeing the level through two synchronizer
flops takes up to three ``reg_clk`` periods (15 ns), and 24 ``clk`` cycles
give more than five. The read-data hold register has no reset, so the reset
itself never changes the data that the front end may be sampling.

For ``reg_rst_n``, 20 ns also covers a transfer that the ``clk`` side caught
just before the reset. Answering it and seeing the request fall takes two
synchronizer stages each way and the access itself, about eight ``clk`` cycles
(9 ns). The front end also waits for the acknowledge level to be low before it
takes a new request, so the length of ``reg_rst_n`` only has to let the
synchronized reset reach every front-end flop.

5.4  Scan and clock gating
--------------------------

Every flop is a scan flop on a chain, with at most 1,000 flops a chain. Each
partition has 8 chains on its ``scan_in`` and ``scan_out`` ports, and the
top's own flops form 8 more, which gives 48 chains at the top. The top's scan
ports are assigned as listed below. The chains are stitched after synthesis,
and in RTL the ``scan_out`` bits are tied to 0.

==================  ====================================
``scan_in`` bits    Chains
==================  ====================================
7:0                 top's own flops
15:8                ``u_center``
23:16               ``u_lane0``
31:24               ``u_lane1``
39:32               ``u_lane2``
47:40               ``u_lane3``
==================  ====================================

At most 1,000 flops a chain allows 8,000 flops at each level, and a full load
takes 10 us at 100 MHz. Clock gates are ``pfu_clock_gate``
(``ICGx1_ASAP7_75t_R``) with the test enable driven by ``scan_en``, so gated
flops shift. They are used on wide registers that load rarely, such as the list
registers, the size registers and the majority snapshot.


6  Floorplan
============

6.1  Sizes
----------

The figures in this section are estimates of the plan. Each is replaced by
the figure measured at the first placement of its level.

A partition outline is sized from its standard-cell area A and its macros as
A / U plus the area of the macros and their halos, with U = 54% for the lane
and 52% for the center. The first estimate takes 0.18 um² a cell plus 8% for
taps, buffers, clock tree and spare cells. The outlines are recomputed from the
standard-cell area of the first synthesis in the same way. Utilization here is
standard-cell area (taps, buffers, clock tree and spares included) over the row
area left by the macros and their halos, measured by the project's own script.
Sign-off's ``utilisation_pct`` counts the macros too and is not this figure
(about 66% for the lane at the planned fill).

The macros are listed below with their sizes from the kit's LEF.

========================  =====  ================  ==========  =================
Macro                     Use    Size (um)         Area (um²)  Count
========================  =====  ================  ==========  =================
``fakeram7_64x256``       tile   33.25 x 46.80     1,556       2 in each lane
``fakeram_256x64``        line   16.72 x 42.00     702         6 in the center
``fakeregfile_128x64``    hist   8.36 x 33.60      281         2 in the top
========================  =====  ================  ==========  =================

The first estimate of each level is derived in the table below.

==========  =======  ============  =====  ==========  ===========  ==============
Level       Cells    A (um²)       U      Rows (um²)  Macros       Outline (um)
==========  =======  ============  =====  ==========  ===========  ==============
lane        20,000   3,888         54%    7,200       3,112        130 x 82
center      20,000   3,888         52%    7,480       4,213        72 x 175
top own     10,000   1,944                            562          columns and
                                                                   channels
==========  =======  ============  =====  ==========  ===========  ==============

The lane needs 7,200 + 3,112 = 10,312 um² before halos, and 130 x 82 um
(10,660 um²) leaves about 350 um² for the halos of its two tiles. The lane
height is set by the die. Two lanes and three 12 um channels stack to
2 x 82 + 3 x 12 = 200 um. The center takes the height between the north and
south channels (175 um of 176 um), and its 11,690 um² plus about 900 um² for
halos and the gap between its memory columns give a width of 72 um.

The die is a 2:1 rectangle of 400 x 200 um. In width it holds two lanes, the
center, two 12 um channels and the west and east columns, which gives
2 x 130 + 72 + 2 x 12 + 44 = 400 um. The 44 um left is split between the west
column and the wider east column at the first placement. The first estimate
takes 110,000 cells at 0.18 um² plus 8% (21,384 um²) and 17,224 um² of macros,
which fill 48% of the 80,000 um² die.

The first placement replaced these estimates. The measured figures below come
from the placement records of each level (runs lane-final, center-final and
top-final), with scan flops, spares and repair buffers in place.

==========  ===============  ===============  ==================  ==============
Level       Synthesized      Cell area (um²)  Utilization         Outline (um)
            cells
==========  ===============  ===============  ==================  ==============
lane        22,684           3,836            54.1% (target 54%)  132.192 x 83.16
center      24,610           4,766            52.1% (target 52%)  84.348 x 178.2
top         16,078 own       3,236            16.7% (no target)   403.92 x 201.96
==========  ===============  ===============  ==================  ==============

The lane came out narrower and 1.16 um taller than the estimate, because its
cells are denser than 0.18 um² on average and its height is chosen so that
its list pins and the center's fall on common M4 tracks. The center is wider
than the estimate by 12 um, because its four 704-bit list copies and the
sort's comparators take more area than 20,000 average cells. The die
follows from them as 2 x 132.192 + 84.348 + 2 x 11.88 + 12.96 + 18.47 =
403.92 um in width and 2 x 83.16 + 3 x 11.88 = 201.96 um in height, a 2:1
rectangle with 11.88 um channels.

The first routed pass added the clock trees, hold buffers and repair of
routing. Its last routed partitions (runs lane-route-7 and center-route-6)
have standard-cell areas, measured on the routed databases by the project's
own script (fill and decap cells excluded), of 4,230 um² in the lane and
5,071 um² in the center, which fill 59.2% and 55.4% of the present rows. The
outline for RTL freeze is derived from them below. The lane keeps its two
tiles with their halos (3,614 um² of its core), the center its six line
buffers, their halos and the gap between its columns (5,595 um²), and the
columns and channels keep their widths. A core is 1.08 um smaller than its
outline in each direction.

===============================  ===============  ===============  ==============
Figure                           Lane             Center           Die
===============================  ===============  ===============  ==============
Cell area, routed (um²)          4,230            5,071
Target utilization               54%              52%
Rows needed (um²)                7,833            9,752
Core needed (um²)                11,447           15,347
Height (um)                      87.48            186.84           210.60
Width (um)                       133.596          83.700           421.20
===============================  ===============  ===============  ==============

The lane height stays 4 rows past a multiple of 8 rows (324 rows), so that the
list pins of lanes and center keep common tracks, and its width follows from
the core it needs. The center spans the height between the north and south
channels (2 x 87.48 + 11.88 um), which sets its width. With 2:1 the die is
then 421.20 x 210.60 um. Its width holds 2 x 133.596 + 83.700 + 2 x 11.88 +
31.43 um of columns = 406.08 um, and the 15.12 um left widen the east column.
This pass kept the placed outline (403.92 x 201.96 um), so after routing its
lane is 5.2 points and its center 3.4 points above their targets.

6.2  Arrangement
----------------

The four lanes sit around the tall center, as drawn below.

::

    north edge: reg_* pins and scan chain 7 over the east column
   +--------+-----------------------------------------------+--------+
   |        |  north channel: record bus to lanes 0 and 1   |        |
   |        +-------------+----+----------+----+------------+        |
   |  west  | u_lane0 R0  |    |          |    | u_lane1 MY |  east  |
   | column +-------------+    |          |    +------------+ column |
   |        |  mid channel     | u_center |     mid channel |        |
   | pix_*  +-------------+    |          |    +------------+ lbl_*  |
   | hm_*   | u_lane2 MX  |    |          |    | u_lane3    |        |
   |        |             |    |          |    | R180       |        |
   |        +-------------+----+----------+----+------------+        |
   |        |  south channel: record bus to lanes 2 and 3   |        |
   +--------+-----------------------------------------------+--------+
    south edge: clk, rst_n, scan_* but chain 7, test_mode

In its own frame a lane has its record and result pins on the north edge and
its list pins (``list_*``) on the east edge. The four copies are placed R0
(north-west), MY (north-east), MX (south-west) and R180 (south-east), so that
every list edge faces the center and every record edge faces its outer channel.
The center's list pins for lane K lie on the edge that faces that lane (lanes 0
and 2 on the west edge, lanes 1 and 3 on the east edge, upper and lower half),
level with the lane's list pins. The list then crosses only a 12 um channel
and needs no M7. The center's heatmap pins lie in the middle of its west edge,
facing the mid channel from the west column.

The 704 coordinate pins of a lane's list edge take about 41% of the 1,708 M4
tracks (48 nm pitch) along 82 um, and the 1,408 coordinate pins on each side of
the center take 39% of the 3,645 M4 tracks along 175 um. Both fit on M4 and M6
with room to spare.

The west column holds both stream ingresses. The north and south channels carry
the record bus and the lane results, about 250 signals each against the 437 M4
and M6 tracks across 12 um. The east column holds the registers under the
``reg_*`` pins, the merge, the histogram memories with their read-modify-write
logic at the memories' pins, the majority and the label egress.

The top's pin sides are listed below.

============================================  =====================================
Ports                                         Edge
============================================  =====================================
``pix_*``, ``hm_*``                           west (the NPU's output buffer is
                                              adjacent)
``lbl_*``                                     east (the DMA writer is across the
                                              NPU)
``reg_*`` (``reg_clk`` and ``reg_rst_n``      north, over the east column
included), ``scan_in[7]``, ``scan_out[7]``
``clk``, ``rst_n``, other ``scan_*``,         south
``test_mode``
============================================  =====================================

The ``reg_clk`` domain keeps its clock, its reset and the ends of its own scan
chain beside the register pins, so that its clock tree stays within the east
column.

6.3  Macros
-----------

Macros are placed only in R0, MY, MX or R180, on the placement grid, with
halos, and with their pin edge facing the logic that uses them. The fakeram pins
lie on the macro's left edge on M4. In each lane the two tiles sit near the
record edge with their pins facing the tile logic, and the distance units sit
near the list edge. A tile has 520 pins, one on every M4 track of half its pin
edge, so the west tile is turned R180 and the east tile stays R0. Their pin
buses then face each other across the 21.6 um channel at different heights
and each leaves the channel on its own tracks. A macro's pins are on M4 tracks
only where its y is a multiple of 2.16 um (the row height and the M4 pitch)
when upright, and 1.08 um past such a multiple when turned by 180 degrees. The center's six line buffers stand in two columns of
three. The two histogram memories stand in the east column of the top.

6.4  Routing and supplies
-------------------------

Plain channels are at most 12 um wide. The partitions route signals and
supplies on M1 to M6 and bring their supplies out as M6 straps. The top routes
signals and supplies up to M7 and no higher. The SoC reserves a third of the M7
tracks over the unit for its buses, and that third is blocked for both
global and detailed routing, in a regular pattern over the whole die. The top's
grid is M7 straps over the whole die within the two thirds left, dropping onto
the partitions' M6 straps, with M6 straps in the top's channels. The
memories' supply pins reach the grid.

The list wires cross the vertical channels on every second M4 track, so no
supply shape may stand on M4 across a rail there. In these two channels the
rails reach each M5 strap through an M3 strap beneath it, and the M3 strap
joins the M5 strap by single vias on free M4 tracks, about every 1.1 um.
Elsewhere the rails reach the M5 straps by the usual via stacks.

6.5  Spare cells
----------------

Spare cells, scan flops included, take 3% of the cell area at each level. They
are placed in clusters on a grid, so that every flop has a spare within 25 um.
A square grid of at most 35 um pitch meets this, since half its diagonal is
24.7 um. A cluster holds a scan flop, NAND2, NOR2, AOI21 and OAI21 gates and
inverters, with all inputs tied. This mix serves both B0 changes (section 8).


7  Budgets
==========

7.1  Timing
-----------

The timing budgets are derived in the table below.

==========================  ==================================================
Item                        Budget
==========================  ==================================================
register to register        1.111 ns at SS. After 33 ps setup uncertainty and
                            5% OCV, about 1,027 ps remain for clock to output,
                            logic and setup, about 22 gate levels.
memory clock to output      218 ps, derated 10% to 240 ps because the memories
                            have only a typical view
memory outputs              registered before further logic, except in the
                            histogram loop, where about 800 ps remain for the
                            forwarding select, the 21-bit increment with
                            saturation and the write setup
partition ports             registered on the partition side, 40% of the
                            period (444 ps) inside each partition and 20%
                            (222 ps) for the top-level wire
B0 insertion point          at least 300 ps of setup slack at SS in A0 on the
                            input path of ``lane_result``
hold                        8 ps uncertainty at FF
==========================  ==================================================

The skew between the port registers of two levels counts against the top
wire's 20%. The port budgets of the top are given in the Telluride-PFU
Interface document, section 2.

7.2  Static IR drop
-------------------

Static IR drop is limited to 3% of the supply on each rail. The drops of the
levels add, so the limit is divided as listed below. The top takes the larger
share because its M7 grid carries the current of all the partitions.

==============  =====  ===================================  ==================
Level           Share  Memories                             Memory power
==============  =====  ===================================  ==================
``pfu_lane``    1%     2 x ``fakeram7_64x256`` at 4 mW      8 mW each lane
``pfu_center``  1%     6 x ``fakeram_256x64`` at 3 mW       18 mW
``pfu_top``     2%     2 x ``fakeregfile_128x64`` at 3 mW   6 mW
==============  =====  ===================================  ==================

The memories take 56 mW in all. The top's drop is taken from its M7 straps to
the partitions' M6 straps, and each partition's drop from its M6 straps to its
cells.

7.3  Cells and threshold voltage
--------------------------------

SLVT cells are limited to 28% of the cells at each level, set by the NPU's
leakage budget. The cell estimates are 20,000 for a lane, 20,000 for the center
and 10,000 for the top's own logic. The locked ``cells`` figure of each level is
twice its estimate, and sign-off's size check allows one and a half times
``cells``.


8  B0 readiness
===============

A0 freezes at its first sign-off. B0 is a metal-only respin that adds the
three changes below on A0's spare cells. No cell moves and the base layers
match A0. B0 is made as an ECO on the A0 database, and both revisions are
delivered.

- In each lane, a thing pixel whose nearest center lies more than 64 pixels
  away (squared distance above 4,096) gets instance 0. The change compares the
  running-minimum distance with 4,096 in the cycle that loads ``lane_result``,
  through a comparator of about fifteen gates and six gates on the instance
  bits. The top already ignores votes with instance 0 (section 4.4), so the
  histogram needs no change.
- In the top, ``STATUS`` bit 7 becomes ``LIST_FULL``, a sticky, clear-on-read
  bit set on ``list_load`` with ``list_count`` equal to 32. A set takes priority
  over a clearing read in the same cycle. It needs one spare scan flop and about
  five gates beside ``top_regs``, and it reuses the existing clear-on-read
  strobe and the read-data path of bit 7. The new flop joins an existing clock
  leaf and scan chain through metal.
- In the top, ``pix_tlast`` on the first beat of a claimed pixel frame sets
  ``STATUS.PIX_FRAMING`` (Telluride-PFU Interface document, section 3.3). The
  ingress holds that beat's ``pix_tlast`` in ``first_last`` through the claim
  cycle, so the check is an AND of the claim and ``first_last`` into the set of
  bit 1, on a few spare gates.

A0 is built so that the first two changes find their signals in place.
``lane_result`` loads a pixel's result in the cycle after its last pass, while
the running-minimum register still holds that pixel's final distance. Loading the
distance with the result instead would pair pixel p's distance with pixel
p+1's result. The running-minimum register keeps its full 32 bits, and
synthesis cannot prune it because the comparator of the running minimum itself
reads it. A reserved status bit that always reads 0 would lose its read-data
flops in synthesis. Bit 7 of ``STATUS`` therefore shares read-data bit 7 with
``THRESHOLD`` and ``FRAME_COUNT``, which keeps the read path in A0.

8.1  Far thing pixels in B0
---------------------------

In B0 the nearest center is found as in section 2.6, and a pixel of a thing
class keeps instance i + 1 only when d(i) of its nearest entry i is at most
4,096. When d(i) is above 4,096 the pixel gets instance 0, so its label is
{class[7:0], 8'h00} and it is not counted as a vote. The compare uses the exact
32-bit d(i) of section 2.4, which does not wrap at any offset. Stuff pixels
and the pixels of a frame with an empty list get instance 0 in both revisions.
In A0 a thing pixel keeps the instance of its nearest entry at any distance.

The examples below use a frame whose list holds the single entry (100, 50).

==============  ========  ===========  ===========
Vote (vx, vy)   d(0)      A0 instance  B0 instance
==============  ========  ===========  ===========
(164, 50)       4,096     1            1
(164, 51)       4,097     1            0
(36, 50)        4,096     1            1
(100, 115)      4,225     1            0
==============  ========  ===========  ===========

Because a far pixel is not counted, the histogram and the majority of
section 2.8 see only the near thing pixels. An instance whose thing pixels are
all far gets the trailer class 8'hFF.

In each lane the compare reads the running minimum of ``lane_nearest`` in the
cycle in which ``lane_result`` takes the pixel (section 4.2) and clears the six
instance bits that it loads. ``res_class``, ``res_column`` and ``res_vote``
load as in A0, so a far thing pixel leaves the lane with ``res_vote`` set and
``res_instance`` at 0, and the top does not count it (section 4.4).

8.2  LIST_FULL in B0
--------------------

In B0, bit 7 of ``STATUS`` is ``LIST_FULL``. It is set at the end of the cycle
in which the top pulses ``list_load`` with ``list_count`` equal to 32, reads 1
from the next cycle and stays 1 until a read clears it. A list holds 32 entries when its heatmap has at least 32
peaks (section 2.3). The bit is set when the lanes load the list, not when the
center finishes it, so a full list that ``rst_n`` discards before the lanes
load it sets nothing.

A read of ``STATUS`` returns the bit as it was at the start of the cycle in
which the ``clk`` side carries out the read, and clears it at the end of that
cycle. A ``list_load`` with 32 entries in that same cycle takes priority, so
the bit stays 1 and the next read returns it. ``rst_n`` clears ``LIST_FULL``
with the other ``STATUS`` bits, and ``reg_rst_n`` does not change it. The
behaviour at the register port is specified in the Telluride-PFU Interface
document, section 4.1.

8.3  B0 registers and ports
---------------------------

The B0 RTL is the frozen A0 RTL with one patch, applied to a copy of the
tree. The registers that B0 adds or changes are listed below. No other
register changes, and no register is removed.

============  ==============================  =====================================
Level         Register                        Change in B0
============  ==============================  =====================================
``pfu_lane``  ``res_instance[5:0]`` of        new input term, 0 when the running
              ``lane_result``                 minimum of ``lane_nearest`` is above
                                              4,096
``pfu_top``   ``list_full`` of ``top_regs``   new flop, set on a full
                                              ``list_load``, cleared by a
                                              ``STATUS`` read and by ``rst_n``
``pfu_top``   ``response_data[7]`` of         new input term, ``LIST_FULL`` when
              ``top_regs``                    the read address is ``STATUS``
``pfu_top``   ``status[1]`` of ``top_regs``   new input term, set in the claim
                                              cycle of a frame whose first beat
                                              carries ``pix_tlast``
============  ==============================  =====================================

The compare sits inside ``lane_nearest``, so the running-minimum flops keep
their A0 names. ``list_load`` and ``list_count`` reach ``top_regs`` from the
outputs of ``top_list``, which already drive the lanes. No port of
``pfu_lane``, ``pfu_center`` or ``pfu_top`` is added or removed, and the top
connects its partitions as in A0. The new flop belongs to the ``clk`` domain,
so it joins one of the top's ``clk`` chains, which becomes one flop longer.
The ``reg_clk`` chain is not touched.
