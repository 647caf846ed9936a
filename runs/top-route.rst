T1 and T2: top to GDS
=====================

T1 (commit c1e2a27 and its first clock tree) did not converge. The top held
49,000 cells against 11,600 after synthesis, 30% of the die was over its routing
capacity, and setup reached about -2 ns. The picture and the congestion map
showed three causes:

- the placer filled the central channel with logic that belonged to no strip,
  and the east-west buses then had no room there;
- the west, east and south strips were fences, so neither repair buffers nor
  clock buffers could stand among the cells they served, and repair chained
  repeaters around the fences;
- repair was allowed the ``xp`` cells that synthesis bars.

A stock clock tree at that point reached the partition pins at 267 to 309 ps
(over the 250 ps budget), and the strip registers were clocked 150 to 160 ps
after T + I, which gave hold at the partition boundary -50 ps at SS and -87 ps
at FF in the flat timing.

T2 (commit 0e0598f) placed each strip's logic in its strip from the floorplan
on, released the strip regions after global placement, kept the ``xp`` cells
barred and moved the per-port retiming clock gates into the central channel.
The partitions hang on a trunk of their own up that channel, whose root is
delayed until T + I lands on the mean arrival of the registers that exchange
data with the partitions.

.. list-table::
   :header-rows: 1

   * - Figure
     - T2
     - Limit
   * - setup at SS / hold at FF
     - +108.0 ps / +9.8 ps
     - 0
   * - T, partition clock pins at SS
     - 183 to 187 ps
     - 250 ps
   * - exchanging top registers at SS
     - 365 to 382 ps, within 15 ps of T + I
     - within 50 ps
   * - mgmt_clk tree
     - 146 to 150 ps
     -
   * - top cells, area
     - 24,875, about 3,400 um2
     -
   * - overflow / router violations
     - 0 / 0
     - 0
   * - die
     - 326.6 x 351.5 um
     -
   * - channels
     - 9.7 to 9.9 um
     - at most 12 um
   * - SLVT share over both levels
     - 1.7% of 257,899 cells
     - at most 28%
