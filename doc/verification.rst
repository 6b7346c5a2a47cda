==========================
Telluride-PFU Verification
==========================

1  Testbench
============

The unit is verified at the ports of ``pfu_top`` by one self-checking
testbench, ``tb/pfu_tb.sv``, written from the Telluride-PFU Specification and
the Telluride-PFU Interface document. The reference model
``model/pfu_model.py`` computes the expected label stream of every frame in
``tests/cases`` from its heatmap and pixel records, and
``tests/cases/gen_cases.py`` writes the case folders from the model. A run
loads one case folder, drives both input streams and the register port, and
compares every label beat with its sideband, every register read and the
stream rules at the ports. The bench reaches nothing inside the unit.

Every run keeps ``scan_en`` and ``test_mode`` at 0 and drives all 48
``scan_in`` bits with a new pseudo-random value in each ``clk`` cycle, from a
generator of its own so that the other random streams are unchanged. The
output checks then fail if any scan flop takes its scan input in functional
mode, which is the condition under which the constraints cut the setup check
from the scan inputs (Telluride-PFU Integration Notes, section 6.2). On the
top's netlist this covers the top's own chains, and the partitions' gate-level
runs cover theirs. With ``scan_en`` held at 1 in a copy of the bench, the
``frames`` run on the top's final netlist fails.

The runs are listed in the table below. Sign-off runs each of them on the RTL,
on the netlists, for coverage and for every mutant.

==========================  ===========  ==============================================
Run                         Case         Checks
==========================  ===========  ==============================================
``frames``                  frames       frame sizes, plateaus, list overflow, far
                                         offsets, masks, ties, queued wide frames
``workload``                workload     sustained rate, 12 frames back to back
``votes``                   votes        histogram forwarding and majority
``stalls``, seeds 1 and 2   stalls       random back-pressure on all three streams
``regs``                    regs         register map, settings written in mid-frame
``reset_clk``               resets       ``rst_n`` in mid-traffic and in a transfer
``reset_reg``               resets       ``reg_rst_n`` during transfers
``reset_both``, seed 3      resets       both resets, random start, swept offsets
``histreuse``               histreuse    bank reuse after frames of fewer than 96 pixels
``framing``                 framing      framing errors, camera mismatch, ``STATUS``
==========================  ===========  ==============================================

B0 is tested by the same bench with ``eco/pfu_b0_test.patch`` applied. The
patch gives the model the 4,096 limit of the far-center rule, regenerates the
expected labels of the cases, and makes every ``STATUS`` check of the A0 runs
expect ``LIST_FULL`` wherever a full list was loaded since the last read. The
``framing`` run gains a fault with ``pix_tlast`` on beat 0 of a claimed frame
as well as on its last beat, which must set ``PIX_FRAMING``. The patch also
adds one run, ``b0``, with thing votes at squared distances 4,096, 4,097 and
69,632 from their nearest center in every lane, lists of 31, 32 and 32 of 40
entries, and ``LIST_FULL`` across reads, writes and both resets. In that run a
``STATUS`` read is swept over 24 starts of a full frame, one ``clk`` cycle
apart, so that one of them meets the list load in the read's own cycle.


2  Throughput
=============

The record rings of the lanes take the next frame's pixels while the lanes
cross a frame boundary. At the pixel port a boundary therefore costs nothing
until 128 records of stalls have built up in each lane, which a run of a few
frames never reaches. The ``workload`` run measures the rate behind the lanes
instead, at the label port, where every boundary shows in full:

    pixels_per_cycle = 4 N / (t_last - t_first + 4)

N is the number of label beats of the run (trailer beats excluded), and
t_first and t_last are the cycles of its first and last label beat. The run
sends the six frames of the workload case twice, 12 frames of 4,096 to 5,120
pixels with sources always valid and the sink always ready. It fails below
0.99 pixels per cycle, and it fails when the cycles lost per boundary,
(t_last - t_first + 4 - 4 N) / 11, exceed the specification's 8. The rate at
the pixel port is printed beside it.

The results on the A0 RTL are listed below, together with copies of the RTL in
which ``top_list`` holds each list load for extra cycles. The copies show that
the measure fails on a boundary regression that the pixel port hides.

=====================  ================  ===================  ==========  =======
RTL                    pixels_per_cycle  Cycles per boundary  Pixel port  Run
=====================  ================  ===================  ==========  =======
A0                     0.9985            7.0                  1.0000      pass
list load +3 cycles    0.9979            10.0                 1.0000      fail
list load +40 cycles   0.9902            47.0                 0.9997      fail
list load +50 cycles   0.9881            57.0                 0.9976      fail
=====================  ================  ===================  ==========  =======


3  Mutants not killed
=====================

Sign-off's mutant check leaves the survivors below in its default draw. Each
is argued here to change nothing that the ports can show under the
specification, so no test of the unit can kill it. The numbers are those of the
present draw; mutants 107 and 108 of the top were drawn from an earlier RTL of
the same lines. Lane mutant 100 (``pass_index[0]`` stuck at 1 in the pass
increment) is now proved equivalent by sign-off itself.

=======  ======  ===================================================  =======
Draw     Number  Change                                               Section
=======  ======  ===================================================  =======
top      2       ``u_ingress.head_settings[11]`` stuck at 0           3.1
top      18      reset value of ``center_list.list_count``, bit 1     3.2
top      28      clock of line buffer 3 inverted                      3.3
top      101     ``center_sort.entry_valid[19]`` set on its list      3.4
                 hand-over
top      107     wake-up count of ``top_regs``, bit 2 of the          3.5
                 increment inverted
top      108     write select of ``center_lines.fifo_width``          3.1
                 entry 1, bit 11, inverted
lane     103     ``lane_result.res_instance`` loaded in every cycle   3.6
lane     104     ``lane_tiles`` read granted over a held write        3.7
=======  ======  ===================================================  =======

3.1  Width bit 11
-----------------

A width is a multiple of 8 from 8 to 2048, so bit 11 is set only for 2048,
whose other bits are all 0. Every user of a width in flight reads it through
one of two expressions, 8'(w[11:3] - 1) for the last beat or group of a row
(``top_ingress``, ``center_lines``) and 11'(w - 1) for the last pixel of a row
(``top_ingress``). Both depend only on w modulo 2048, because bit 11 adds 256
to w[11:3] and 2048 to w. A wrong bit 11 in the heatmap settings, in the
center's input FIFO or anywhere on the way back with the list therefore gives
the same rows, frame ends and pixel coordinates. The ``SIZE`` registers that
the register port reads back are not on this path.

3.2  Reset value of the list count
----------------------------------

``center_list.list_count`` is read only by ``top_list``, which copies it to
the lanes' ``list_count`` when it fires. Firing needs the registered
``list_valid`` of the center, which is 0 after reset until ``center_list``
loads a list, and that load writes ``list_count``. The reset value is
therefore never copied.

3.3  Inverted line-buffer clock
-------------------------------

``ram_enable``, ``ram_write``, ``ram_address`` and ``ram_write_data`` of
``center_lines`` are flops on ``clk``, so each holds one value for a whole
cycle. A memory clocked on the falling edge performs the same accesses with
the same inputs half a cycle earlier, and only ``rd_out`` differs, from the
middle of each access cycle to its end. ``rd_out`` is sampled only at the end
of the write cycle of a beat. In that cycle the inverted memory is either idle
or writes the word that it read one cycle before at the same address, which
returns that same word. It therefore presents the same read data at every
sampling edge. In a zero-delay simulation the mutant is equivalent. In the
netlist it would show as half-cycle paths to the memory's pins in static
timing.

3.4  Stale valid bit above the list count
-----------------------------------------

After the hand-over of a list the mutant leaves ``entry_valid[19]`` set while
``list_count`` restarts at 0. Each insertion shifts the valid bits up by one
and raises the count by one, so the stale bit stays 19 places above the count
and leaves the register at the 13th insertion. Every entry between the count
and the stale bit is invalid, so every new peak is placed below the count
exactly as without the mutant, and entries below the count and the count
itself are unchanged. The stale bit only lets one entry at or above the count
carry a coordinate instead of zeros. Each lane gives an entry at or above
``list_count`` the distance 32'hFFFF_FFFF, which no valid entry reaches, so no
label or vote changes.

3.5  Wake-up delay of the register responder
--------------------------------------------

The mutant shortens the responder's wait after ``rst_n`` from seven cycles to
three. The wait keeps a repeated answer to a transfer that was answered just
before the reset away from the front end while it still takes in the first
response. The acknowledge level of that first answer rose before the reset
took effect, and the front end takes the response at most three ``reg_clk``
periods (15 ns, 14 ``clk`` cycles) after that. With ``rst_n`` low for its
minimum of 24 cycles, even the mutant's first repeated answer comes at least
28 cycles after the reset took effect. The only change at the ports is that a
request held across ``rst_n`` is answered four cycles earlier, and the
interface leaves that latency free.

3.6  Result fields between results
----------------------------------

With the mutant, ``res_instance`` takes the value of the nearest-center
register in every cycle, and it is unchanged in each cycle of ``res_valid``.
``top_merge`` registers the result fields in every cycle but writes them into
its result FIFO only with the registered ``res_valid``, so the values between
results are never stored.

3.7  Tile conflict with a held write
------------------------------------

The mutant removes the rule that a full hold register takes the tile before a
read. The hold register fills only when a record arrives in a cycle in which
a read of the same tile is granted, and it is written in the next cycle,
because reads are at least four cycles apart. A second record for the same
lane would have to arrive in that next cycle. Lane k gets pixel k mod 4, and
the last pixel of every frame goes to lane 3 because a frame has a multiple of
8 pixels, so the records of one lane are always at least four cycles apart and
the rule never applies.
