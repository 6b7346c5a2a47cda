pfu_center routing
==================

1. Design
---------

The center is routed by the same stages as the lane (``make pfu_center-gds``),
with eight router threads. Its global route after the clock tree used 51% of
the M2 to M6 resources with no overflow.

2. Memory pins off the track grid
---------------------------------

The first detailed route stopped at the start of its first iteration:

::

   [WARNING DRT-0418] Term u_lines.g_buffer\[0\].u_line.u_ram/rd_out[0] has no pins on routing grid
   Failed to find a path between pin u_lines.g_buffer\[0\].u_line.u_ram/rd_out[16] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net u_lines.g_buffer\[0\].u_line.read_data\[16\] ...

The warning came for all 139 pins of the two lowest line buffers and for no
other memory. A ``fakeram_256x64`` pin is a 0.024 um square on M4, so it meets
an M4 track only where the memory's y is a multiple of the M4 pitch
(0.048 um). The memories were placed on the row grid (0.27 um): the lowest pair
at y = 21.87 um sat 0.018 um off the nearest track, the middle pair 0.006 um
and the upper pair on it. The memories now sit on multiples of 2.16 um, which
is both a row and a track multiple (run center-route-1 of runs/runs.csv).

3. Second run
-------------

The next run (center-route-2) started its first iteration with no pin
warning. Its violations fell from 15,907 after the first iteration to 2,137
and 1,720, mostly spacing and end-of-line rules on M2 and M3, where the
memories' data buses meet the window logic.
