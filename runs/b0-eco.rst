E1: B0 ECO on both levels
=========================

The B0 stepping was built as an ECO on the routed A0 databases of runs P2 and
T2, first the partition and then the top on the partition's new views, with
``make eco-port views-port-b0 gds-port-b0 eco-top views-top-b0 gds-top-b0``.
The stage ``flow/eco.tcl`` reads the A0 database and its parasitics with the
B0 constraints, repairs slew and then hold, legalizes with every untouched
cell locked, routes the changed nets again, fills, and extracts the result.
Its settings per level are ``flow/eco_vdfe_port.cfg.tcl`` and
``flow/eco_vdfe_top.cfg.tcl``. Each level took under two minutes on eight
threads.

Paths at the start
------------------

Timed by the flow on the A0 parasitics with the B0 constraints, the partition
had 108 ends under 8 ps of hold at FF (worst +5.3 ps) and no pin over 75 ps at
SS (worst 71.6 ps). The top had 11 ends under 8 ps (worst +4.8 ps). Sign-off
read two pins of the top over the limit, which the flow's own extraction puts
just under it.

.. code-block:: text

   hold, partition  5.26  cfg_req_wdata[25] -> u_regs.write_data[25]/D
   hold, partition  6.18  scan_in[1] -> g_lane[3].u_lane.candidate_carry[4][12]/SI
   hold, partition  6.74  g_lane[0].u_lane.candidate_sum[13][14]/QN -> candidate_carry[12][14]/SI
   hold, top        4.83  u_dec_retime.g_port[2].data[15]/QN -> g_port[3].data[47]/SI
   hold, top        7.74  u_rst_dsp.u_first/QN -> u_rst_dsp.u_second/D
   slew, top       85.87  clkbuf_trunk_middle/A (clknet_trunk_root)
   slew, top       75.28  _16345_/B1 (net11847)

The hold ends fell into three classes. In the partition, 106 of the 108 were
scan shift hops, a flip-flop's QN wired straight to the next flip-flop's SI on
the same clock leaf, which the extra 5 ps of uncertainty brings within a few
picoseconds of zero. The other two were partition inputs whose minimum input
delay is zero: the configuration write data into ``u_regs`` and the first
flip-flop of a scan chain. At the top, nine of the 11 were scan hops, one a
scan hop through one hold buffer between two ports' output registers, and one
the reset synchronizer's second stage, which was left alone because it has
7.7 ps and a buffer between the stages would change the synchronizer.

The slew pins were of two classes. ``net11847`` is a single 76 um wire along
the south strip from a BUFx10 repeater to one load. ``clknet_trunk_root`` is the
138 um wire of the partition trunk from its root buffer up the central channel
to the fork, a clock net that the 75 ps limit reaches because the constraints
set it on the whole design. Sign-off's extraction reads that wire at 86 ps and
the flow's at 64 ps: the same resistance, but coarser segments with 24 fF
against 21 fF, more than half of it coupling to the channel's other M6 and M7
wires. In the partition the worst pin was a scan flip-flop's QN driving four
loads at 71.6 ps.

Repairs
-------

Slew was repaired to 5% under the limit with the scan ports free of their case
analysis. In the partition this put a buffer in front of one of the two
inverters on the scan flip-flop's output. At the top, the repair split
``net11847`` with a BUFx3 and sized its driver down to BUFx2.

The trunk's cells are frozen, and no cell can be added to it or resized, so
its slew can only fall with a change of its wire. A trial run routed the wire
again at three times the layer spacing on M5 to M7, which took its coupling
from 13.7 to 10.5 fF and sign-off's reading to 74.9 ps, 0.1 ps under the
limit. Wider wires, or five and four times the spacing, found no straight way
through the channel's M7 tracks and went down to M3 and M5, which read 86 to
103 ps in the flow. The trial was dropped: the requirements freeze the clock
tree and let the ECO add and resize cells only, and they tighten the
transition of data nets alone. The trunk keeps A0's route and its 85.9 ps, and
the miss stands in ``signoff/pending`` as a locked limit that reaches further
than the requirements.

Hold was repaired in the partition to 8 ps over the 10 ps uncertainty, which
leaves the 4 to 6 ps by which flat timing can read hold inside a partition
worse than the partition alone. The repair put 514 BUFx2 on scan inputs, flop
inputs and SRAM write data, and sized 92 of A0's BUFx2 hold buffers up to
BUFx4. It also pads ends that already meet the margin, so it did far more than
the 108 ends need, and the top, which meets its 3 ps margin as built, runs no
hold repair.

The top's A0 hold buffers took 10.37% of its standard-cell area (4,189 cells,
354.4 of 3,418.2 um2), over the 8% allowed. Each was changed to the kit's
smallest delay cell, HB1xp67, and changed back where an end through it then had
less than 8 ps of hold. HB1xp67 is faster than BUFx4 on a light load, and a
first try that changed back only under 3 ps left the top at +1.9 ps in
sign-off, against +3.6 ps in the flow. With 8 ps, five cells were changed back,
the worst end stayed A0's, and the hold cells came to 244.5 um2, 7.39% of the
level's new cell area (7.15% of A0's).

Every cell that kept its cell and place was locked through legalization, and
no cell of the partition moved. The nets whose pins or cells changed were then
routed again. The router's report and the check of the
placement were clean at both levels.

Results
-------

Slack and slew are sign-off's, from the whole runs SB1 and TB1 on these
layouts, and the A0 columns are the A0 layouts under the B0 limits (run B1).
Hold cells and counts are against the A0 database of each level.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure
     - Partition A0
     - Partition B0
     - Top A0
     - Top B0
   * - data pins over 75 ps at SS
     - 0
     - 0
     - 1
     - 0
   * - worst data pin slew at SS (ps)
     - 71.1
     - 66.7
     - 75.3
     - under 75, 71.1 in the flow
   * - clock trunk, clkbuf_trunk_middle/A at SS (ps)
     - \-
     - \-
     - 85.9
     - 85.9 (open)
   * - hold at FF, 10 ps uncertainty (ps)
     - +6.5
     - +8.2
     - +4.6
     - +4.5
   * - setup at SS (ps)
     - +39.8
     - +39.8
     - +98.4
     - +98.4
   * - moved / added / resized / removed
     - \-
     - 0 / 515 / 96 / 0
     - \-
     - 1 / 1 / 4,186 / 0
   * - nets routed again
     - \-
     - 1,190
     - \-
     - 4,975
   * - hold cells over cell area
     - 3.51%
     - 4.40%
     - 10.37%
     - 7.39%
   * - the ECO's own hold cells
     - \-
     - 0.86% (37.5 um2)
     - \-
     - none added, 109.9 um2 less by the change of cell

The top's moved cell is ``load_slew16323``, sized from BUFx2 to BUFx3 by the
slew repair and legalized one row up. The moved, added and resized counts are
those of sign-off's frozen check, which the project's own count
(``make eco-counts``) matches. The partition's static IR drop was 0.26%
against 0.4%, and the top's 1.40% against 1.6%.

Flat timing of both B0 levels with the B0 top constraints (run BC1) passed 38
of 38 items at SS and at FF.

.. code-block:: text

   FF  hold, all paths                                          4.8       >=0  PASS
   FF  hold into partition inputs                              28.0       >=0  PASS
   FF  hold out of partition outputs                           36.8       >=0  PASS
   SS  setup, all paths                                        37.6       >=0  PASS
   SS  skew, registers of both levels, gated included          29.4     <=100  PASS
   SS  insertion delay, registers, gated included             382.5     <=595  PASS

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Figures
     - Command and folder
   * - flow's own figures
     - ``build/vdfe_port_b0/eco.figures`` and ``build/vdfe_top_b0/eco.figures``,
       the paths at the start in ``eco.start`` beside them
   * - sign-off
     - whole runs SB1 and TB1, see ``signoff-b0.rst``. The trial runs with
       ``--only`` during the ECO's development are not records.
   * - counts, hold cells, frozen macros and grid, flat timing, scan shift and
       unknown state after reset
     - ``make flat-b0 scan-shift-port-b0 scan-shift-top-b0 xcheck-port-b0
       xcheck-top-b0 slvt-share-b0 hold-buffers-port hold-buffers-top
       eco-counts check-frozen`` (run BC1)
   * - build from the A0 results alone
     - ``make eco-port views-port-b0 gds-port-b0 eco-top views-top-b0 gds-top-b0``
       in a copy of the repository whose build folder held only the two A0
       folders gave the same DEF, netlists, parasitics, LEF and Liberty, and GDS
       that differ only in their time stamps

The top's hold cells use ``HB1xp67``, a cell that the flow's dont-use list
bars from A0's repair with the kit's other weak cells. Each drives one short
net, DRC and LVS pass on them (TB1), and the change leaves the top's worst
hold end that of A0.
