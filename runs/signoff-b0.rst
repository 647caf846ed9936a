SB1, TB1, SBR1, TBR1: sign-off of the B0 stepping
=================================================

The sign-off command ran on the B0 layouts of run E1 (commit 77c23db), built
by ``make eco-port views-port-b0 gds-port-b0 eco-top views-top-b0 gds-top-b0``
from the A0 databases, one whole run at a time: each level with ``--record``
(SB1, TB1) and then with the release bars and its own ``--out`` (SBR1, TBR1).
The configurations ``signoff/vdfe_port_b0.toml`` and
``signoff/vdfe_top_b0.toml`` include the locked B0 limits (10 ps of hold
uncertainty on every clock and mode, 75 ps of transition) and freeze ports,
logic, clock tree, pins, pin order and outline against the A0 DEF of each
level. The partition's configuration also bounds the moved cells at 873, 3% of
its 29,128 placed A0 cells.

.. code-block:: text

   SB1  PASS  frozen       6 of 6 items passed, 213 s
   SB1  PASS  goals        2 of 2 items passed, 0 s
   SB1  SIGNOFF PASS vdfe_port_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   TB1  OPEN  electrical   7 of 13 items passed, 156 s
   TB1          fail slew/func/SS: 1 pins over; worst clkbuf_trunk_middle/A 0.08585 ns (at most 0.075) [open: ...]
   TB1  PASS  frozen       6 of 6 items passed, 252 s
   TB1  PASS  levels       1 of 1 items passed, 0 s
   TB1  SIGNOFF OPEN vdfe_top_b0 (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, faults, record

The partition is signed off. The top passed every check but the transition
limit, on one pin at each corner and mode: the input of the partition trunk's
fork, ``clkbuf_trunk_middle/A``, at 85.9 ps at SS, 83.1 ps at TT and 82.5 ps at
FF, the same as in A0. That pin is on the clock tree, which B0 must keep, and
the requirements tighten the transition of data nets alone, while the locked
B0 limits hold every pin to 75 ps. The item stands in ``signoff/pending`` and
the run is therefore OPEN. Every data pin of the B0 top is under the limit,
since the check names only that pin as over. Run E1 explains why no added or
resized cell can reach it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - vdfe_port_b0 (SB1)
     - vdfe_top_b0 (TB1)
     - Limit
   * - setup slack, SS
     - +39.8 ps
     - +98.4 ps
     - 0
   * - hold slack, FF, 10 ps uncertainty
     - +8.2 ps
     - +4.5 ps
     - 0
   * - worst transition at SS
     - 66.7 ps (``_27461_/A``)
     - 85.9 ps, clock pin
     - 75 ps
   * - static IR drop
     - 0.26%
     - 1.40%
     - 0.4% / 1.6%
   * - power, full load, TT
     - 17.8 mW
     - 153.5 mW
     -
   * - cells moved / added / resized / removed
     - 0 / 515 / 96 / 0
     - 1 / 1 / 4,186 / 0
     - 873 moved
   * - nets routed again
     - 1,190
     - 4,975
     -
   * - mutants, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
     - 26 of 30 / 14 of 20

The records of SB1 and TB1 are in ``signoff.csv`` under ``vdfe_port_b0`` and
``vdfe_top_b0``. SB1 took 17 minutes at ``-j 12`` and TB1 37 minutes.

Release bars
------------

SBR1 and TBR1 apply the release bars to the same layouts, each with its own
``--out``. The release bars allow nothing open, so the top cannot pass them
while the trunk's item stands.

.. code-block:: text

   SBR1  PASS  record       20 of 20 items passed, 0 s
   SBR1  SIGNOFF PASS vdfe_port_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   TBR1  FAIL  electrical   7 of 13 items passed, 130 s
   TBR1  PASS  record       21 of 21 items passed, 0 s
   TBR1  SIGNOFF FAIL vdfe_top_b0 (not signed off): 30 passed; failed: electrical; not applicable: antenna, rebuilt, faults

SBR1 took 15 minutes at ``-j 10`` and TBR1 29 minutes at ``-j 12``. Under the
release bars the pending row no longer holds, so the trunk's item fails TBR1,
which passed every other check and held the recorded figures.

BC1: own checks of B0
---------------------

``make flat-b0 scan-shift-port-b0 scan-shift-top-b0 xcheck-port-b0
xcheck-top-b0 slvt-share-b0 hold-buffers-port hold-buffers-top eco-counts
check-frozen`` on the same layouts all passed.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Check
     - Result
     - Limit
   * - flat timing, SS and FF, 10 ps hold uncertainty
     - 38 of 38 items at each corner; setup +37.6 ps, hold +4.8 ps, skew
       29.4 ps, insertion 382.5 ps, T 184.7 to 188.0 ps, I 177.4 to 178.0 ps
     - budgets of A0
   * - scan shift
     - 4 of 4 partition chains (5,564 flops), 36 of 36 top chains (47,691)
     - every chain
   * - no unknown control output after reset
     - 6 of 6 partition, 20 of 20 top
     - none
   * - SLVT share over both levels
     - 1.67%
     - 28%
   * - hold cells over standard-cell area
     - 4.40% partition, 7.39% top
     - under 8%
   * - moved instances of the partition
     - 0 of 29,128
     - 3%
   * - macros, supply pins and grid wires as in A0
     - 2 macros, 2 pins and 26,015 special wires in the partition; 8
       partitions, 2 pins and 92,341 special wires at the top
     - equal

BL1: latency and idle power on the B0 netlists
----------------------------------------------

``make latency-b0 idle-power-b0`` ran the testbench's workload case on the
routed B0 netlists of both levels, taken from the sign-off runs SB1 and TB1
with fill, decap and tap cells left out, and computed the power of its two
windows on their typical parasitics, as run SC1 did for A0.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - A0 (SC1)
     - B0 (BL1)
     - Limit
   * - latency, symbol in to decisions out
     - 12 cycles
     - 12 cycles
     - 13 cycles
   * - throughput
     - 1000 vectors per 1000 cycles
     - 1000
     - 1000
   * - standard-cell power, all ports quiet, over full load
     - 3.44% (4.12 of 119.98 mW)
     - 3.45% (4.12 of 119.62 mW)
     - 15%

Both ratios count the standard cells alone, at the typical corner, from a
simulation without cell delays, so glitch power is left out.

