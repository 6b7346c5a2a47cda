=======================
Telluride-PFU Interface
=======================

1  Overview
===========

Telluride-PFU labels the frames of eight cameras for the segmentation NPU.
It has three AXI4-Stream interfaces on ``clk`` (900 MHz) and a register port on
``reg_clk`` (200 MHz, asynchronous to ``clk``). For each frame the NPU sends a
heatmap of center scores on the heatmap stream and then the frame's pixel
records on the pixel stream. The unit returns one 16-bit label for each pixel on
the label stream, followed by eight trailer beats with the majority class of
each of up to 32 instances. The function behind the labels is given in the
Telluride-PFU Specification, section 2.


2  Ports
========

The top-level ports of ``pfu_top`` are listed below. Every output is driven
from a flop.

=====================  ====  =====  ===========  ================================
Port                   Dir   Width  Clock        Description
=====================  ====  =====  ===========  ================================
``clk``                in    1                   main clock, 900 MHz
``rst_n``              in    1                   reset of the ``clk`` domain,
                                                 active low, asynchronous
``reg_clk``            in    1                   register port clock, 200 MHz
``reg_rst_n``          in    1                   reset of the ``reg_clk`` domain,
                                                 active low, asynchronous
``pix_tdata``          in    256    ``clk``      pixel record
``pix_tvalid``         in    1      ``clk``
``pix_tready``         out   1      ``clk``
``pix_tlast``          in    1      ``clk``      last beat of the pixel frame
``pix_tuser``          in    1      ``clk``      first beat of the pixel frame
``pix_tid``            in    3      ``clk``      camera
``hm_tdata``           in    64     ``clk``      eight heatmap scores
``hm_tvalid``          in    1      ``clk``
``hm_tready``          out   1      ``clk``
``hm_tlast``           in    1      ``clk``      last beat of the heatmap frame
``hm_tuser``           in    1      ``clk``      first beat of the heatmap frame
``hm_tid``             in    3      ``clk``      camera
``lbl_tdata``          out   64     ``clk``      four labels or four trailer
                                                 entries
``lbl_tvalid``         out   1      ``clk``
``lbl_tready``         in    1      ``clk``
``lbl_tlast``          out   1      ``clk``      last trailer beat of the frame
``lbl_tuser``          out   2      ``clk``      bit 0 first label beat, bit 1
                                                 trailer beat
``lbl_tid``            out   3      ``clk``      camera of the frame
``reg_req``            in    1      ``reg_clk``  request
``reg_write``          in    1      ``reg_clk``  1 for a write, 0 for a read
``reg_addr``           in    8      ``reg_clk``  byte address, bits 1:0 ignored
``reg_wdata``          in    32     ``reg_clk``  write data
``reg_ack``            out   1      ``reg_clk``  acknowledge, one cycle
``reg_rdata``          out   32     ``reg_clk``  read data
``scan_en``            in    1                   scan shift enable, 0 in use
``test_mode``          in    1                   test mode, 0 in use
``scan_in``            in    48                  scan chain inputs
``scan_out``           out   48                  scan chain outputs
=====================  ====  =====  ===========  ================================

The timing budgets outside the unit are listed below. Each port is driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

=====================  ===========  =============================================
Ports                  Clock        Delay outside the unit, each way
=====================  ===========  =============================================
``pix_*``, ``hm_*``    ``clk``      445 ps (the NPU's output buffer is adjacent)
``lbl_*``              ``clk``      555 ps (the DMA writer is across the NPU)
``reg_*``              ``reg_clk``  2.25 ns
other ports                         50% of the period
every port, shift                   50% of the 10 ns shift period
=====================  ===========  =============================================


3  Streams
==========

3.1  Common rules
-----------------

The three streams follow AXI4-Stream on ``clk``. On each stream ``tuser``
(bit 0 on the label stream) marks the first beat of a frame, ``tlast`` its last
beat, and ``tid`` the camera, 0 to 7. A frame is W x H pixels, with W a multiple
of 8 from 8 to 2048 and H from 1 to 2048, set for each camera in ``SIZE[c]``.

3.2  Heatmap stream
-------------------

A heatmap beat holds eight unsigned 8-bit scores in raster order. Beat j holds
the score of pixel 8j + k at bits 8k+7:8k, and a row of the frame takes W / 8
beats. A heatmap frame has W x H / 8 beats.

A beat with ``hm_tuser`` starts a frame when the ingress is idle. In the cycle
of that beat the ingress latches the camera from ``hm_tid``, the width and
height from ``SIZE[hm_tid]`` and the threshold from ``THRESHOLD``. The values
are those before any register write landing in the same cycle. They stay with
the frame until its labels have left. ``hm_tid`` of the later beats is not
used. The unit takes one heatmap beat every two cycles on average, and up to
six in consecutive cycles when its buffers are empty. Beats that it drops
(below) are taken at up to one a cycle and are not counted in these figures.

The frame ends at its beat W x H / 8, whatever ``hm_tlast`` says. The framing
errors below set ``STATUS.HM_FRAMING``:

- a beat without ``hm_tuser`` while the ingress is idle, which is accepted and
  dropped,
- ``hm_tlast`` on a beat other than the last, or missing on the last beat,
- ``hm_tuser`` on a beat other than the first.

Apart from the dropped beat in the first case, a frame with a framing error is
processed normally.

3.3  Pixel stream
-----------------

A pixel beat holds one pixel record, as listed below. Pixel k of a frame lies at
x = k mod W and y = k div W.

===========  =================================================================
Bits         Field
===========  =================================================================
8c+7:8c      logit of class c, signed INT8, for c = 0 to 18 (bits 151:0)
167:152      dx, signed 16-bit offset in whole pixels
183:168      dy, signed 16-bit offset in whole pixels
255:184      ignored
===========  =================================================================

A pixel frame needs the list of its frame, which the center makes from the
heatmap and holds until the lanes load it. The center holds at most one
finished list. When the ingress is idle, a beat with ``pix_tuser`` is held
(``pix_tready`` low) until the center holds a list that no earlier pixel frame
has claimed. Then:

- If ``pix_tid`` equals the list's camera, the pixel frame claims the list. It
  takes W and H from the list and latches ``THING_MASK`` with its value before
  any write landing in the same cycle, and the beat is pixel 0.
- If ``pix_tid`` differs, ``STATUS.CAMERA`` is set and the list stays
  unclaimed. The whole pixel frame is accepted and dropped, up to and including
  its first beat with ``pix_tlast``. The dropped beats are not checked for
  framing.

A claimed frame has W x H beats. The framing errors below set
``STATUS.PIX_FRAMING``:

- a beat without ``pix_tuser`` while the ingress is idle, which is accepted and
  dropped,
- ``pix_tlast`` on a beat other than beat W x H - 1, or missing on that beat,
- ``pix_tuser`` on a beat inside the frame.

Apart from the dropped beat in the first case, they change nothing else. In
A0, ``pix_tlast`` on beat 0 of a claimed frame does not set the bit. The
unit accepts at most one pixel per cycle, and holds ``pix_tready`` low while the
lane of the next pixel (lane k mod 4) has no free record slot. A pixel frame can
claim a list only after the previous pixel frame's list has been loaded into the
lanes.

3.4  Label stream
-----------------

A label beat holds four labels. Beat j holds the label of pixel 4j + k at bits
16k+15:16k, as {class[7:0], instance[7:0]}, where instance 0 means none. A frame
of W x H pixels gives W x H / 4 label beats and then 8 trailer beats. Trailer
beat j holds the entry of instance 4j + k + 1 at bits 16k+15:16k, as
{majority class[7:0], instance[7:0]}. The majority class is 8'hFF for an
instance that got no vote.

In B0, a pixel of a thing class whose vote lies more than 64 pixels from its
nearest center (squared distance above 4,096) gets instance 0 and is not
counted for the trailer. A pixel at exactly 4,096 keeps its instance. A0 keeps
the instance of the nearest center at any distance. The rule is given in the
Telluride-PFU Specification, section 8.1.

The sideband of each beat is listed below.

====================  ===================================================
Signal                Value
====================  ===================================================
``lbl_tuser[0]``      1 on the first label beat of the frame only
``lbl_tuser[1]``      1 on each of the 8 trailer beats
``lbl_tlast``         1 on the last trailer beat only
``lbl_tid``           the frame's camera on each beat of the frame
====================  ===================================================

Frames leave in the order of their pixel frames, and a frame's trailer leaves
before the next frame's first label beat. ``FRAME_COUNT`` counts a frame when
its last trailer beat leaves, and reads the new count from the second cycle
after that beat leaves.

3.5  Frame order
----------------

The NPU must send each frame's heatmap before its pixel frame, and the pixel
frames in the order of their heatmaps. The NPU must be able to send a frame's
heatmap while that frame's pixels are held back, because no pixel of frame N is
taken before list N exists. The two input streams wait on their own and are
not made to wait for each other beyond this rule.

After ``rst_n`` the NPU must restart both streams with the same new frame,
heatmap first. The unit cannot do this for it, because with one camera active it
cannot tell a lost heatmap from a late one. A stream that is resumed in the
middle of a frame is dropped up to its next ``tuser`` and sets its framing bit.


4  Registers
============

The registers are 32-bit words at byte addresses, as listed below. Unlisted
addresses read 0 and ignore writes, and bits not listed read 0.

===========  ===============  ======  ============  ===========================
Address      Name             Access  Reset         Bits
===========  ===============  ======  ============  ===========================
0x00         ``ID``           RO      0x5046_0A00   31:0 identification
0x04         ``STATUS``       RC      0x0000_0000   sticky status bits, below
0x08         ``FRAME_COUNT``  RO      0x0000_0000   31:0 frames whose trailer
                                                    has left
0x0C         ``THRESHOLD``    RW      0x0000_0000   7:0 peak threshold (a peak
                                                    needs a score above it)
0x10         ``THING_MASK``   RW      0x0000_0000   18:0 thing classes
0x20 + 4c    ``SIZE[c]``      RW      0x0040_0040   11:0 width, 27:16 height
                                                    of camera c, c = 0 to 7
===========  ===============  ======  ============  ===========================

Writes to the RO and RC registers are ignored. ``FRAME_COUNT`` wraps modulo
2^32. A ``SIZE`` write stores the width as min(2048, max(8, w & ~7)) and the
height as min(2048, max(1, h)), where w and h are the written fields, and a read
returns the stored values. The reset value is 64 x 64.

The ``STATUS`` bits are listed below. Each is 0 after ``rst_n``, is set by the
event in the table, stays set, and is cleared by a read of ``STATUS``.

=====  ===============  ========================================================
Bit    Name             Set by
=====  ===============  ========================================================
0      ``HM_FRAMING``   a heatmap framing error (section 3.2). The bit is set
                        when the ingress passes the bad beat on to the center or
                        drops it, which waits while the center's queues are full
                        (section 7), so it can follow the port's acceptance of
                        that beat by many cycles.
1      ``PIX_FRAMING``  a pixel framing error (section 3.3). The bit reads 1 at
                        most two cycles after the beat that sets it is accepted.
2      ``CAMERA``       a pixel frame whose camera differs from the list's. The
                        bit reads 1 at most two cycles after the frame's first
                        beat is accepted.
7      ``LIST_FULL``    B0 only, a list of 32 entries loaded into the lanes
                        (section 4.1). Reserved in A0, where it reads 0.
=====  ===============  ========================================================

Bit 7 of ``STATUS`` shares read-data bit 7 with ``THRESHOLD`` and
``FRAME_COUNT``, so its read path exists in A0.

4.1  LIST_FULL in B0
--------------------

In B0, ``LIST_FULL`` reports that the lanes have loaded a full list of 32
centers, which happens for a frame whose heatmap has 32 peaks or more. A list
is loaded after its pixel frame has claimed it (section 3.3), once the lanes
have finished the previous frame and the frame's histogram bank is clear. The
read cycle of a ``STATUS`` read is the ``clk`` cycle in which the ``clk`` side
carries out the read (section 5). It follows ``reg_req`` by the synchronizer
latency, which is not fixed at the ports. The bit is described in the table
below. In A0, bit 7 reads 0 in every case.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - ``LIST_FULL`` in B0
   * - Reset value
     - 0, after ``rst_n``.
   * - Set
     - In the cycle in which the lanes load a list of 32 entries. Let t be
       the cycle in which the frame's first pixel beat is accepted. The load
       is in cycle t+6 at the earliest, and exactly then when the lanes have
       finished the previous frame and the frame's histogram bank is clear by
       cycle t+5. The bit reads 1 from the cycle after the load. A list of 31
       entries or fewer does not set the bit.
   * - Clear on read
     - A read of ``STATUS`` returns the bit as it was before its read cycle
       and clears it at the end of that cycle. A write to ``STATUS`` does not
       change it.
   * - Set and clearing read in the same cycle
     - The set wins. The read returns the value from before that cycle (0
       when the bit was clear), the bit stays 1, and the next read returns 1.
       A full list is therefore never lost, and several full lists between
       two reads show as one.
   * - Read open across ``rst_n``
     - The read returns the bit as it was before the reset, or 0. Only a read
       that the ``clk`` side answered before ``rst_n`` took effect can return
       the value from before the reset (Telluride-PFU Specification,
       section 5.3). Either outcome is legal at the ports. The bit is 0 after
       the reset in both cases, so the next read returns 0 unless a full list
       has been loaded since.
   * - ``reg_rst_n``
     - The bit is not changed. A ``STATUS`` read open across ``reg_rst_n``
       that had reached the ``clk`` side clears it, and is acknowledged only
       as section 6 states.


5  Register port
================

The requester raises ``reg_req`` together with ``reg_write``, ``reg_addr`` and
``reg_wdata``, and holds all four stable until it sees ``reg_ack`` high at a
rising edge of ``reg_clk``. ``reg_ack`` is high for one cycle. For a read,
``reg_rdata`` is valid in that cycle and holds until the next acknowledge or
``reg_rst_n``. For a write it carries no meaning. In the cycle after the
acknowledge the requester may present the next request or lower ``reg_req``. A
read is drawn below.

::

    reg_clk edge    0     1     2    ...    n     n+1
    reg_req         1     1     1           1     0 or next request
    reg_write       0     0     0           0
    reg_addr        A     A     A           A
    reg_ack         0     0     0           1     0
    reg_rdata       old   old   old         D     D

The front end passes each transfer to ``clk`` by a four-phase level handshake.
It raises a request level, which reaches the ``clk`` side through a two-flop
synchronizer. The ``clk`` side carries out the access once, when it sees the
request level high while its acknowledge level is low, and then raises its
acknowledge level, which returns through a second synchronizer. The front end
then gives ``reg_ack`` and lowers the request level, and the ``clk`` side lowers
its acknowledge level in turn. Address, data and read data are held stable while
their level is up, and the front end takes no new request until the acknowledge
level has returned low.

The latency follows from the two synchronizers and is not part of the protocol.
It is about four to five ``reg_clk`` cycles from ``reg_req`` to ``reg_ack``, and
the front end takes the next request about three cycles after ``reg_ack``. A
write has taken effect on the ``clk`` side by the time its ``reg_ack`` is seen.


6  Resets
=========

The two resets are independent. Their minimum lengths, and the state each one
clears, are given in the Telluride-PFU Specification, sections 5.2 and 5.3. No
port accepts a transfer while the logic behind it is in reset.

``rst_n`` acts through a two-flop synchronizer and a registered copy, so the
ports follow each edge of ``rst_n`` by up to five ``clk`` cycles. A stream beat
can still move in that time and is lost with its frame. While the reset acts,
``pix_tready``, ``hm_tready`` and ``lbl_tvalid`` are low. After it,
``hm_tready`` can rise once every level has left reset, and ``pix_tready``
rises only after both histogram banks are clear, at least 96 cycles later. All
frames in flight are lost, and a label frame that was cut short ends without
``lbl_tlast``. The next label beat is the first beat of a new frame, with
``lbl_tuser[0]`` high. The registers read their reset values. The register port
keeps working during ``rst_n``. A transfer that the ``clk`` side has not
answered when ``rst_n`` takes effect waits and is completed after the reset,
so a read returns the value after the reset. A write may land before the reset,
and is then undone by it, or after it.

``reg_rst_n`` acts through a two-flop synchronizer, so ``reg_ack`` follows it
by up to four ``reg_clk`` cycles. An acknowledge in the first four ``reg_clk``
cycles after ``reg_rst_n`` falls belongs to the transfer open at the fall. No
new request may be presented in those cycles. While the reset acts,
``reg_ack`` is low, no request is taken and ``reg_rst_n`` clears ``reg_rdata``
to 0. A transfer still open when the reset acts gets no acknowledge. If its
request had already reached the ``clk`` side, it is carried out there once, so
a write may have landed and a read of ``STATUS`` may have cleared its bits. The
streams are not touched.

An access presented in the first cycle after either reset ends, a stream beat or
a register request, is held and completed.


7  Requests that meet
=====================

The outcome of each case in which two requests meet on one register, memory
word or resource is listed below. Where the outcome depends on the order, the
order is stated or stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A write to ``SIZE[c]`` or ``THRESHOLD`` in the cycle in which a heatmap
       frame of camera c starts
     - The frame latches the value before the write. The write applies from the
       next frame. At the ports, a write whose ``reg_ack`` was seen before the
       frame's first beat was accepted applies to that frame, and a write
       requested after that beat was accepted applies to later frames. Between
       the two, either outcome is legal.
   * - A write to ``THING_MASK`` in the cycle in which a pixel frame claims its
       list
     - The frame latches the value before the write, with the same rule at the
       ports as above, counted from the pixel frame's first beat.
   * - A write to ``SIZE``, ``THRESHOLD`` or ``THING_MASK`` during a frame
     - The frame in progress is not changed.
   * - A read of ``STATUS`` in the cycle in which the ingress sets one of its
       bits
     - The set wins and the bit stays 1. The read returns the bits as they
       were before that cycle, so the new event shows in the next read.
   * - A read of ``STATUS`` in the cycle in which a full list load sets
       ``LIST_FULL`` (B0)
     - The set wins, as section 4.1 states.
   * - Two ``STATUS`` bits set in one cycle
     - Both are set.
   * - A read of ``FRAME_COUNT`` while a trailer leaves
     - The read returns the count before or after that frame, not a mix. The
       order is free.
   * - Votes to one histogram word in consecutive cycles, or two cycles apart
     - Every vote counts, whichever fields of the word they hit.
   * - Votes of one frame in any order
     - The order is free. The trailer depends only on the final counts, and
       the lowest class wins a tie.
   * - The clear of a histogram bank and the votes of the next frame
     - They never meet, because the next frame uses the other bank.
   * - A list that is ready while the lanes still work on the previous frame
     - It waits. Its pixel frame can claim it, and that frame's pixels are
       taken into the lanes' record buffers, but the lanes load the list only
       after the previous frame's last pixel has read its list.
   * - A list whose histogram bank is still being cleared (a frame of fewer
       than 96 pixels before it)
     - The list load waits until the bank is clear. No count of an earlier
       frame reaches the new frame.
   * - A pixel frame whose first beat arrives before its list exists
     - The beat is held with ``pix_tready`` low until the list is shown.
   * - A pixel frame whose camera differs from the waiting list's camera
     - ``STATUS.CAMERA`` is set, the pixel frame is dropped through its first
       ``pix_tlast`` beat, and the list waits for the next pixel frame. No
       label beat is sent for the dropped frame.
   * - Both input streams stalled, or the label stream stalled
     - Each stream waits on its own. The heatmap stream can run ahead of the
       pixel stream until the center holds one finished list and a second one
       in its sort. Beyond that, beats are taken only until the center's
       queues fill, and ``hm_tready`` then stays low until a list is loaded.
       Pixels of frame N
       wait for list N. A stalled label stream fills the result FIFOs and then
       the record buffers, and ``pix_tready`` falls. No beat is lost or
       reordered.
   * - Framing errors on either input stream
     - The framing bit is set as section 3 states. A frame that has started
       is processed to its counted length.
   * - ``rst_n`` during stream traffic
     - The frames in flight are lost. The NPU restarts both streams with the
       same new frame, heatmap first (section 3.5).
   * - ``rst_n`` during a register transfer
     - The transfer is completed after the reset (section 6).
   * - ``rst_n`` during a read of ``STATUS`` with ``LIST_FULL`` set (B0)
     - The read returns 1 or 0, as section 4.1 states.
   * - ``reg_rst_n`` during stream traffic
     - The streams are not affected.
   * - ``reg_rst_n`` during a register transfer
     - A transfer still open when the reset acts gets no acknowledge
       (section 6). It is carried out once on the ``clk`` side if its request
       had reached it, and not at all otherwise.
   * - Both resets together
     - Both domains are reset. A transfer still open when the resets act gets
       no acknowledge and may or may not take effect. The unit then behaves as
       after ``rst_n``.
   * - An access in the first cycle after a reset ends
     - It is held and completed.
