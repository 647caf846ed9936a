P1: first placement of the partition
====================================

The partition was taken through the scan swap, global placement, scan stitch
and detailed placement at ``NUM_TAPS`` = 6 (commit 56db42f), with its core sized
from the scan-swapped synthesis at 53%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Target
   * - worst setup slack at SS, ideal clocks, 5% derate
     - +56.8 ps
     - at least -56 ps
   * - cells after synthesis / placed
     - 17,242 / 21,841
     -
   * - utilization at placement
     - 57.9%
     - 53%
   * - scan chains
     - 4 of 1,325 flops, all inverting
     - 4, balanced
   * - SLVT share
     - 1.8%
     - at most 28%

Timing was met with margin. The worst path was in lane 3's partial sum, which
adds the older taps and is no loop.

Utilization missed. The floorplan check failed at 57.9% because placement
repair added about 12% of the cell area (buffers on the reset, the set bank
fan-out and the decision copies), which the core size had not allowed for. The
core is now sized for the cells as placement leaves them: the scan-swapped
area is raised by a placement growth of 13%, measured here, before the 53% is
applied (commit 7d37290). The next placement read 53.3% (run P2).
