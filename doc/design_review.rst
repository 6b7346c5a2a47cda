===========================
Telluride-PFU Design Review
===========================

1  Review
=========

The plan was reviewed before design work by readers who had only the
requirements and the plan. They worked concrete cases through it step by step
(area and pins against the floorplan, budgets across boundaries and corners,
clock and power plans, and the design's hazards) and reported only faults
that they could show with a failing case. The revised plan was reviewed again in
the same way, which gave findings S1 to S4. All findings were upheld, and the
plan was fixed before the RTL was written.

The findings are listed in the table below, with the fix as now given in the
Telluride-PFU Specification and the Telluride-PFU Interface document, and the
testbench run or flow run that covers each. The testbench runs are frames,
workload, votes, stalls (two seeds), regs, reset_clk, reset_reg, reset_both,
histreuse and framing.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At ``NUM_DU`` = 8 the lanes take one pixel per cycle with no spare rate,
       so a stop at a frame boundary is not made up. The planned 140-cycle
       boundary gave 0.967 pixels per cycle for 64 x 64 frames, and closing a
       part-filled tile added up to 224 cycles more.
     - high
     - The histogram banks alternate by frame, the majority is kept in flops,
       the two tiles form one 128-record ring, and the list loads right after
       the last pass. A boundary costs at most 8 cycles, P / (P + 8).
     - workload run (at least 0.99 pixels per cycle), frames run (40 x 13
       frame)
   * - R2
     - Camera 2 is set to 1920 x 1080 and its heatmap latches that size. A
       write of 1280 x 720 before its pixels start makes the top wrap x at
       1280 and pair each later list with the wrong frame. A mask write in
       mid-frame reaches lanes and histogram in different cycles.
     - high
     - Size and threshold are latched at the heatmap's first beat and travel
       with the list. The mask is latched when the pixel frame claims its list
       and reaches the lanes with ``list_load``. A write in the latching cycle
       applies to the next frame.
     - regs run
   * - R3
     - Scores of 200 at (100, 50) and (101, 50) both equal their window
       maximum, so one object gets two instances. A 6 x 6 blob of 255 gives 36
       peaks and fills the list with one object.
     - high
     - A pixel is a peak only when its key {score, ~y, ~x} is the maximum of
       its clipped 7x7 window, so a rectangular plateau gives one peak, at its
       top-left pixel. This key replaces the 14-bit key first chosen (S1).
     - frames run (two-pixel plateaus, saturated 6 x 6 blob)
   * - R4
     - The kept minimum-distance register drives nothing in A0 and is removed
       by synthesis, or loads with the result, so that B0 would compare pixel
       p's distance with pixel p+1's result. The reserved status bit reads a
       constant and loses its read-data flops.
     - high
     - ``lane_result`` loads in the cycle after the last pass, while the
       32-bit running-minimum register, read by its own comparator, still
       holds the pixel's distance. ``STATUS`` bit 7 shares read-data bit 7 with
       ``THRESHOLD`` and ``FRAME_COUNT``, and a set wins over a clearing read.
     - placed A0 netlist naming the running-minimum register and the status
       read path (placement run record), later the B0 ECO run
   * - R5
     - Width x height is a multiple of 8, so the last pixel always goes to lane
       3. At 1928 x 1208 lanes 0 to 2 keep 48 records in open tiles, and frame
       N+1 is labelled with list N.
     - high
     - ``rec_last`` is set on each lane's last record (pixels
       k >= W x H - 4).
     - frames run (8 x 1 and 40 x 13 frames)
   * - R6
     - With zero peaks every thing pixel leaves its lane with instance 0. A top
       that qualifies votes by class alone counts them at instance 0 - 1 = 31,
       that is for instance 32, and every far vote in B0 would do the same with
       the top frozen.
     - high
     - A vote is counted only with ``res_vote``, which needs a thing class and
       an instance above 0, and the top does not count instance 0.
     - frames run (zero-peak frame at threshold 255, far offsets)
   * - R7
     - ``tuser`` marks a frame's first beat on every stream, yet all eight
       trailer beats had ``lbl_tuser`` high, so a DMA writer following the rule
       starts nine frames for each frame.
     - medium
     - ``lbl_tuser[0]`` marks the first label beat only, ``lbl_tuser[1]`` each
       trailer beat, and ``lbl_tlast`` the last trailer beat.
     - each testbench run checks the sideband of each beat (frames run)
   * - R8
     - A 122 x 76 um lane leaves about 6,000 um² of rows beside its tiles but
       needs 7,200 um² at 54%, and the center needs 12,400 um² against 11,550.
       Sign-off's ``utilisation_pct`` counts macros and would read 69%.
     - medium
     - The die is first estimated at 400 x 200 um from 0.18 um² a cell plus
       8%, with lanes of about 130 x 82 um and a center of about 72 x 175 um,
       and recomputed from the first synthesis. Utilization is standard-cell
       area over the rows left by macros and halos, measured by the project's
       own script.
     - first placement record with measured utilization
   * - R9
     - The partitions are given M1 to M6 and the top M7, with a third of the M7
       tracks reserved. A top grid on M8 and M9 would collide with the SoC.
     - medium
     - The top's grid is M7 straps in the unreserved two thirds of the tracks,
       over the partitions' M6 straps, and the limits bound the supply layers
       too.
     - floorplan and power-grid scripts, sign-off's routing check
   * - R10
     - The plan allowed three times each cell estimate, while the locked
       ``cells`` is twice it.
     - medium
     - ``cells`` is twice each estimate, and sign-off's size check allows one
       and a half times ``cells``.
     - sign-off's size check
   * - S1
     - The key {score, 7 - (y mod 8), 7 - (x mod 8)} wraps every 8 pixels.
       Five equal scores at x = 4 to 8 in one row give peaks at x = 4 and
       x = 8, so one object gets two instances.
     - high
     - The key is {score, ~y, ~x}, which is raster order over the whole frame.
       The result for plateaus that are not rectangular is specified.
     - frames run (plateaus across multiples of eight in x and in y)
   * - S2
     - ``rst_n`` is pulsed during heatmap N while the NPU is not reset. List N
       never exists, pixel frame N pairs with list N+1, and with one camera
       every later frame is labelled with the next frame's centers.
     - high
     - After ``rst_n`` the NPU restarts both streams with the same new frame,
       heatmap first. Each input stream drops beats up to its next ``tuser``
       after reset. A camera mismatch sets ``STATUS.CAMERA``, drops the pixel
       frame through its ``tlast`` and keeps the list.
     - framing run
   * - S3
     - Back-to-back frames change the mask from {11, 12} to {10, 11}. List N+1
       loads while the last pixels of N are in the distance pipeline, so N's
       trailer maps columns with N+1's mask, and an empty list N+1 gives N's
       last pixels instance 0.
     - high
     - Validity, thing flag and column travel with each pixel from the list
       read onward. The top keeps each frame's column-to-class map with its
       majority snapshot until its trailer is sent.
     - regs run
   * - S4
     - A short frame lets a histogram bank be reused before its 96-word clear
       ends. A large frame, then an 8 x 8 frame, then a frame with 32 centers
       leave stale counts in instances 25 to 32 of the third frame.
     - high
     - The list load of a frame waits until its bank is completely clear.
     - histreuse run

2  Points left open by the plan
===============================

The plan did not say what the line buffers hold across frames of different
cameras, nor how the clear of the idle histogram bank is ordered against the
last vote's write. The window is now clipped at all four frame edges, so no row
of an earlier frame counts. A bank's clear starts only after its frame's last
vote is written, and the next frame's votes go to the other bank.
