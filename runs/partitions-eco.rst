Repair on the routed partitions
===============================

A repair stage on the routed lane was tried on a scratch copy of its
database (runs lane-eco-1 and lane-eco-2). It read the routed database,
extracted parasitics, lifted the case analysis on ``scan_en`` and
``test_mode`` for ``repair_design``, put a buffer at each scan port that met
logic, repaired hold with 12 ps of margin, legalized the new and resized
cells with every other cell locked, removed the wires of every net on a
changed cell, routed them globally (``global_route -start_incremental`` and
``-end_incremental``) and ran ``detailed_route``.

The repairs did what was asked: ``scan_en`` got 188 buffers, nine scan and
test ports got a buffer each, and 749 hold endpoints were repaired, 977
cells in all on 1,739 nets. The router did not::

   lane-eco-1   Completing 80% with 685398 violations.   (first pass, stopped)
   lane-eco-2   Error: checkConnectivity break, net scan_in[6]   (exit 139)

In lane-eco-1 the router assigned tracks for 37,125 wires, which is the
whole lane, and its first pass met hundreds of thousands of violations in
one part of the block. lane-eco-2 cleared the guides of every net that had
kept its wires (1,839 nets kept theirs), so that only the changed nets were
routed: track assignment fell to 1,832 wires, but the same violations
appeared at 30% of the first pass and the router then crashed on a scan
net. The cause is not found, and no repair stage is in the flow. The
partitions' hold, ``scan_en`` and port-buffer misses remain open.
