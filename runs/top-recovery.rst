Top recovery: the clock trunk and the hold cells
================================================

Release 1.0's top (commit e121345, run RS2) carries 4,189 hold buffers, 10.37%
of its cell area (354.4 of 3,418.2 um2), and its partition trunk reaches
85.9 ps at ``clkbuf_trunk_middle/A`` at SS. This record reads the causes from
the paths (run DG1), gives the changes to the A0 top's flow that follow from
them and how each was judged before routing (runs CT1 to CT5), and compares the
top of both steppings before and after. Slack is in ps, hold at FF unless a
corner is named.

DG1: the hold paths and the trunk of release 1.0
------------------------------------------------

Method. The sign-off command's timer (OpenROAD with OpenSTA) read the layout,
the FF parasitics and the Liberty list of RS2's sign-off run of ``vdfe_top``,
with ``constraints/vdfe_top.func.sdc``, one corner loaded, as the sign-off run
does. For each register data pin the worst hold path was reported; the delay of
the hold cells on that path (each cell's own delay, wires kept) gives the slack
without them, an estimate, since the wires would change too. The flow's own
estimates were taken by running the A0 top's clock-tree stage script on RS2's
``7_dpl`` database up to its hold repair (a repeat of RS2's stage at the pinned
thread count, which gave the same repair), and by a global route of RS2's
``8_cts`` database with the stage's estimates, before its repair.

The hold cells end at three kinds of endpoint, and a few at others:

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 20 19 19

   * - Class
     - Ends
     - Cells
     - Flow, after the tree, before repair: worst / mean
     - Sign-off with the cells: worst / mean
     - Sign-off without them (estimate): worst / mean
   * - symbol ports to ``u_sym_retime`` D
     - 395
     - 2,463
     - -40.9 / -28.1
     - +23.5 / +38.2
     - -39.4 / -32.7
   * - partition decision outputs to ``u_dec_retime`` D
     - 520 (260 with cells)
     - 1,124
     - +0.7 / +59.9
     - +61.7 / +68.1 (ends with cells)
     - +6.8 / +17.4
   * - scan hops into SI
     - 3,179 (258 with cells)
     - 586
     - -15.4 / +19.7
     - +9.6 / +30.7 (ends with cells)
     - -16.2 / +1.8
   * - other D pins
     - 2,262 (13 with cells)
     - 20
     -
     - +12.3 / +43.9
     - -2.3 / +18.4

The sign-off columns count the ends whose worst path starts at a symbol port
or a partition output; the flow's column counts every D pin of
``u_sym_retime`` (408) and of ``u_dec_retime`` (533). Without the cells, the
estimate is taken over the ends that have cells.

On the global routes, after the tree's repair and before that stage's own, the
flow read the classes at +4.4 / +21.1 (symbol), +7.1 / +66.7 (decision) and
+1.8 / +20.8 (scan): 37, 15 and 47 ends under the 12 ps hold margin.

Symbol ports. ``sym0_data[5]`` to ``u_sym_retime.g_port[0].data[5]``, sign-off
at FF: the input delay counts from the reference pin that the constraints'
``at_mean_arrival`` picks, ``u_dec_retime.g_port[2].data[61]/CLK``, reached at
220.6 ps on the early side (0.95 derate); the port's minimum delay is 0. The
data reaches the input buffer's output at 233.2 ps. The capture register is
clocked at 259.2 ps on the late side (1.05 derate), through another gate's
branch. The reference pin's clock path is not shared with the capture clock in
the timer's sense, so there is no reconvergence credit (0.0), and 5 ps of
uncertainty and 5.5 ps of library hold follow: required 269.6 ps, 36.4 ps
after the data. The capture clock's 38.6 ps over the reference is about 24 ps
of the 5% derates on each side of some 240 ps of clock path and about 15 ps of
the capture register's lateness against the mean; with the 10.5 ps of
uncertainty and hold, less the 12.6 ps of the port's own path, that is the
36.4 ps of delay the path needs. Its eight hold cells give 76.4 ps, and the
slack is +40.8.
The flow read the same path at -38.5 before the tree's repair, +15.0 after it
with five cells, +15.2 on the global routes, and +36.7 after the global-route
repair added two more: the estimates agree with sign-off within about 2 ps,
and the excess was added on the global routes, to an end that already met the
12 ps margin.

Decision paths. ``u_port3/dec_data[48]`` to ``u_dec_retime.g_port[3].data[48]``:
launch at the partition pin at 130.0 ps early, the view's clock-to-output
155.4 ps, capture at 256.3 ps late, 5 ps uncertainty and 6.1 ps hold, no
reconvergence credit across the trunk and the tree. Without cells the slack is
about +18.5; the flow read +14.5 before the tree's repair, above the margin,
yet the repair gave it one cell (+24.7) and the global-route repair three more,
for +61.7 at sign-off. Only the east column's ports (1, 3, 5, 7), beside the
east strip, have short enough wires to need any hold delay.

Scan hops. ``u_dec_retime.g_port[2].data[15]/QN`` to
``u_dec_retime.g_port[3].data[47]/SI``: the two registers hang on different
retiming gates; launch at 220.4 ps early, capture at 255.6 ps late, 9.5 ps of
reconvergence credit up to the shared branch, 5 ps uncertainty and 6.1 ps
hold. Without its one BUFx4 (16.1 ps) the slack would be about -6.5; with it,
+9.6, the level's worst.

The partition views play no part: the flow's reading of the decision paths
through them agrees with sign-off within about 4 ps, and flat timing of the
same release gives every path out of the partitions at least 41.7 ps and
every path into them 36.6 ps (RS2's ``make flat``), both above what the views
give. The views were left as they are.

So the causes are:

1. The router's hold repair pads, by default, ends that already meet the
   margin. After the tree that cost about 50 cells, but on the global routes
   it took ends at 13 to 25 ps to 32 to 40 ps with 1,825 cells, where 115 cells
   meet the margin (the same stage with the padding off).
2. The repair builds delay from BUFx2 and BUFx4, about 0.073 and 0.102 um2 for
   10 to 14 ps each, because the dont-use list bars the kit's delay cells
   ``HB1xp67`` to ``HB4xp67``, which give 13 to 37 ps for 0.058 to 0.102 um2.
3. The symbol ports need about 36 ps of hold delay each, 384 bits, from the port
   budget's reference at the mean arrival, the derates on an unshared clock
   path, and the retiming registers' place in the tree. The decision paths
   need little or none, and the scan hops between gated branches a few ps.

The trunk. The clock-network pins over 45 ps in RS2's sign-off run, func mode
(shift is the same tree):

.. code-block:: text

   SS: clkbuf_trunk_middle/A 85.9, u_port7/dsp_clk 64.6, u_port6/dsp_clk 59.1, clkbuf_6_3_0_dsp_clk/A 58.6,
       clkbuf_6_1_0_dsp_clk/A 57.9, clkbuf_6_2_0_dsp_clk/A 57.6, clkbuf_5_1_0_dsp_clk/Y 57.4,
       clkbuf_6_4_0_dsp_clk/A 54.3, u_port4/dsp_clk 52.1, clkbuf_trunk_south/A 51.7, u_port1/dsp_clk 50.7,
       u_port0/dsp_clk 50.1, clkbuf_trunk_north/A 50.0, u_port2/dsp_clk 49.3, clkbuf_5_2_0_dsp_clk/Y 49.2,
       u_port5/dsp_clk 48.8, clkbuf_1_0_0__04003_/A 48.2, u_port3/dsp_clk 48.0, clkbuf_1_1_0__04003_/A 47.9,
       clkbuf_6_0_0_dsp_clk/A 47.7, u_sym_retime.g_port[7].u_retime_gate.u_icg/GCLK 47.4, clkbuf_0_mgmt_clk/A 45.0
   TT: clkbuf_trunk_middle/A 83.1, u_port7/dsp_clk 59.1, u_port6/dsp_clk 53.2, u_port4/dsp_clk 47.3,
       clkbuf_trunk_south/A 46.2, u_port1/dsp_clk 45.5
   FF: clkbuf_trunk_middle/A 82.5, u_port7/dsp_clk 56.9, u_port6/dsp_clk 50.9, u_port4/dsp_clk 45.5

Where they lie, in um from the die's corner. ``clkbuf_trunk_root`` stands at
the core's south edge, (163.4, 2.2), and drove the 138 um of spine up to
``clkbuf_trunk_middle`` at (163.4, 139.9) as one wire. The fork drove the
south and the north half, 82 um each, to ``clkbuf_trunk_south`` (163.4, 57.8)
and ``clkbuf_trunk_north`` (163.4, 221.9) from one buffer, and each row's tap
on the spine drove two branches of 76 um to the partitions' clock pins, which
lie at the middle of each partition's south edge: ``u_port0`` and ``u_port1``
at (87.4, 267.8) and (239.4, 267.8), ``u_port2`` and ``u_port3`` at y = 185.8,
``u_port4`` and ``u_port5`` at y = 103.7, ``u_port6`` and ``u_port7`` at
y = 21.6. The other pins are the register tree's, built by the tree builder:
the inputs of ``clkbuf_6_0_0`` to ``clkbuf_6_3_0_dsp_clk`` and the outputs of
``clkbuf_5_1_0`` and ``clkbuf_5_2_0_dsp_clk`` in the south strip and the west
channel ((193.6, 7.6), (66.1, 13.5), (103.3, 15.1), (139.9, 10.5);
(103.8, 13.2) and (72.9, 102.3)), ``clkbuf_6_4_0_dsp_clk`` at (14.3, 119.6)
in the west strip, the retiming gate of port 7 at (152.7, 18.9) and its two
branch buffers at (122.4, 19.7) and (177.6, 20.2), and ``clkbuf_0_mgmt_clk``
at (225.8, 5.1). They are under
75 ps and were left as they are.

CT1 to CT5: the changes, judged at the tree and on the global routes
--------------------------------------------------------------------

CT1, hold repair after the tree, on RS2's ``7_dpl`` database with the stage
script as it stood (commit e121345), the repair alone varied; figures from the
flow's placement estimates at FF:

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Hold repair
     - Cells
     - um2
     - Share of cell area after the tree
   * - as released: BUFx2 and BUFx4, padding met ends
     - 2,335
     - 188.1
     - 5.84%
   * - no padding of met ends
     - 2,288
     - 184.7
     - 5.74%
   * - no padding, the kit's delay cells free for hold repair
     - 1,187
     - 93.8
     - 3.00%

CT2, the global-route stage on RS2's ``8_cts`` database, the repair alone
varied: as released it added 1,825 hold cells and took the probed symbol ends
from +13.3 / +24.7 / +16.5 to +36.7 / +32.6 / +39.9; with the padding of met
ends off it added 115 and left those ends as they were; the router's
``hold_beyond`` setting at 0 changed nothing (1,825).

CT3 to CT5, the trunk, each with the hold repair of CT1's last row, built
through the tree and the global-route stage from the current ``7_dpl`` and
judged on the global routes' estimates. On RS2's own database those estimates
read ``clkbuf_trunk_middle/A`` at 90.2 ps at SS, against sign-off's 85.9, so
they err a little to the slow side.

.. list-table::
   :header-rows: 1
   :widths: 30 26 22 22

   * - Trunk
     - Worst trunk pins, global routes, SS
     - T at SS, partitions (limit 250)
     - Hold cells
   * - as released (hold repair changed only)
     - ``u_port1/dsp_clk`` 79.9, ``clkbuf_trunk_middle/A`` 79.8
     - 204 to 223 ps
     - 1,351, 3.28%
   * - CT3: a repeater halfway up the spine, a tap for each partition pin
     - ``clkbuf_trunk_south/A`` 57.5, ``u_port2/dsp_clk`` 53.5
     - 219 to 228 ps
     - 1,232, 3.04%
   * - CT4: as CT3 with two repeaters
     - ``clkbuf_trunk_south/A`` 67.5, ``u_port2/dsp_clk`` 53.5
     - 239 to 251 ps
     - 1,442, 3.47%
   * - CT5: as CT3, and a buffer for each half at the fork
     - ``clkbuf_trunk_north/A`` 53.6, ``u_port2/dsp_clk`` 53.5
     - 216 to 225 ps
     - 1,351, 3.34%

CT4 takes T to the budget, and its spine pins gain nothing, so it was dropped.
CT3 left the fork driving both halves from one buffer. CT5 is the trunk of
the commit: the worst stretch is now one branch of 82 um on a buffer of its
own. Setup on the global routes was +77.4 ps, the window of the exchanging
registers 23 ps at most against 50.

T3 and T4: the A0 top routed
----------------------------

T3, the flow of commit 0b7a98b less its partition hold uncertainty, built to
GDS and run through the sign-off command's slack, clocks, electrical and
parasitics checks (``--only``): all passed but hold at FF, in both modes, at
one end:

.. code-block:: text

   fail hold/func/FF: -0.000529 ns (at least 0), scan_in[26] to u_port6/scan_in[2]; 1 of 7180 endpoints miss

The next ends were ``scan_in[27]`` and ``scan_in[25]`` into the same
partition (+3.0 and +4.6 ps). The flow's own final timing read that path at
+9.6 ps: sign-off's extraction and timing reach ``u_port6/dsp_clk`` at
161.0 ps on the late side at FF, where the flow reaches it at 146.5, and the
data 4.6 ps later. The flow's view-based reading is within 4 ps of flat timing
(+13.5 ps at the same partition), so the views are not the cause; the trunk's
delay is read about 10% slower by sign-off. A hold repair that sees what
sign-off sees at the partitions' clock pins gives them 15 ps of hold
uncertainty (the constraints' 5 and these 10) during the repair alone
(``partition_hold_uncertainty``). The same later arrival makes the partitions'
outputs read later at sign-off, so the decision paths that the flow brings to
the margin read about 10 ps more at sign-off.

T4, commit 0b7a98b, the same checks: all passed, setup +104.5 ps and hold
+5.5 ps, the figures that the record run ST5 gives too. Sign-off's
clock-network pins over 45 ps, func mode, read as in DG1 from T4's layout and
each corner's parasitics:

.. code-block:: text

   SS: clkbuf_6_3_0_dsp_clk/A 58.3, clkbuf_6_1_0_dsp_clk/A 57.8, clkbuf_6_2_0_dsp_clk/A 57.4, clkbuf_5_1_0_dsp_clk/Y 57.3,
       clkbuf_6_4_0_dsp_clk/A 55.9, clkbuf_5_2_0_dsp_clk/Y 50.3, clkbuf_6_0_0_dsp_clk/A 47.7,
       clkbuf_1_0_0__04003_/A 47.5, clkbuf_1_1_0__04003_/A 47.2, u_port7/dsp_clk 47.1,
       u_sym_retime.g_port[7].u_retime_gate.u_icg/GCLK 46.7, clkbuf_2_3__f_dsp_clk/A 45.6
   TT: none
   FF: none

The trunk's worst pin is ``u_port7/dsp_clk``: 47.1 ps at SS, 43.8 at TT and
42.7 at FF, where every other trunk pin is at or under 44.3 ps
(``clkbuf_trunk_south/A``). The 45 ps aim is missed by 2.1 ps at SS at that
one pin. The register tree's own pins are as in RS2, at 58.3 ps at most.

The hold ends of T4 at sign-off, FF, by the classes of DG1:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Class
     - Ends
     - Cells
     - Sign-off worst / mean
   * - symbol ports to ``u_sym_retime`` D
     - 395
     - 826
     - +9.5 / +18.4
   * - partition decision outputs to ``u_dec_retime`` D
     - 520 (172 with cells)
     - 236
     - +16.1 / +72.6
   * - scan hops into SI
     - 3,179 (234 with cells)
     - 289
     - +5.5 / +20.5
   * - other D pins
     - 2,262 (3 with cells)
     - 3
     - +12.3 / +43.8

Not tried, because the level met its bar without it: clocking
``u_sym_retime`` earlier. Its setup paths have hundreds of ps, but each ps
earlier costs the same on its paths into the partitions (36.6 ps of flat hold
in RS2) and moves it within the 50 ps window around T + I.

E3: B0 again, by the same ECO script
------------------------------------

``make eco-top`` on the routed A0 top of T4 (commit d24b4ad), with the B0
constraints and the release 1.0 script ``flow/eco.tcl``. With the A0 top's
hold cells already the kit's delay cells, the change of hold cells to
``HB1xp67`` would have kept 174 of 1,355 (3.3 um2, from 3.35% to 3.25%), so
the top's ECO settings drop it (``eco_delay_cell`` empty, as the partition's).
The ECO's own figures:

.. code-block:: text

   A0: hold at FF 1.34 ps, setup at SS 116.16 ps
   A0: cell area 3144.3 um2, hold cells 105.4 um2 (3.35%), of which the ECO's 0.0 um2 (0.00%)
   B0: hold at FF 7.71 ps, setup at SS 112.62 ps
   B0: cell area 3257.9 um2, hold cells 215.7 um2 (6.62%), of which the ECO's 110.2 um2 (3.38%)
   eco: instances against A0: 0 moved (0.00% of 22036 placed), 1381 added, 237 resized, 0 removed

No instance of either partition or of the top moved. The B0 partition was not
built again: its inputs are release 1.0's, and its final DEF, netlist and SPEF
have release 1.0's digests. The ECO's hold repair at the top is the release 1.0
script's, which pads ends that meet its margin and builds from ``BUFx2`` and
``BUFx4``; it was kept as it was, within the 8% bar.

Before and after
----------------

Before is release 1.0 (commit e121345): its record runs ST4 and TB3 and its
release run RS2, which gave the same layouts. After is commit f1ee039: the
record runs ST5 and TB4, and the release run RS3 for the own checks (the same
layouts; RS3's figures equal ST5's and TB4's). Hold cells are counted by
``scripts/hold_buffers.py`` (``make hold-buffers-top-a0`` and
``hold-buffers-top``), power at full load is the sign-off command's at TT
(the top with its eight partitions, each at its own run's figure), and the
quiet share is ``make idle-power``'s standard-cell power with every port quiet
over that at full load.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure, the top
     - A0 before (RS2)
     - A0 after
     - B0 before (RS2)
     - B0 after
   * - hold cells: count, area, share of cell area
     - 4,189, 354.4 um2, 10.37%
     - 1,355, 105.4 um2, 3.35% (ST5)
     - 4,189, 244.5 um2, 7.39%
     - 2,736, 215.7 um2, 6.62% (TB4)
   * - cell area
     - 3,418.2 um2
     - 3,144.3 um2 (ST5)
     - 3,308.3 um2
     - 3,257.9 um2 (TB4)
   * - power at full load, TT: block / the top's own cells
     - 153.8 / 12.2 mW
     - 152.5 / 10.9 mW (ST5)
     - 153.5 / 11.2 mW
     - 153.6 / 11.3 mW (TB4)
   * - standard-cell power, all ports quiet / full load
     - 4.12 / 119.98 mW, 3.44%
     - 4.13 / 118.66 mW, 3.48% (RS3)
     - 4.12 / 119.63 mW, 3.45%
     - 4.14 / 119.75 mW, 3.46% (RS3)
   * - trunk's worst clock pin, SS / TT / FF
     - 85.9 / 83.1 / 82.5 ps
     - 47.1 / 43.8 / 42.7 ps (T4)
     - the same (frozen tree)
     - the same (frozen tree)
   * - setup / hold, partition
     - +39.8 / +11.5 ps
     - unchanged (SO4)
     - +39.8 / +8.2 ps
     - unchanged (SB2)
   * - setup / hold, top
     - +98.4 / +9.6 ps
     - +104.5 / +5.5 ps (ST5)
     - +98.4 / +4.6 ps
     - +104.5 / +7.3 ps (TB4)
   * - setup / hold, flat
     - +37.6 / +9.8 ps
     - +37.6 / +6.3 ps (RS3)
     - +37.6 / +4.8 ps
     - +37.6 / +4.8 ps (RS3)
   * - T / I / exchanging registers off T + I, worst partition, SS (flat)
     - 189.4 / 178.4 / 19.4 ps
     - 198.8 / 176.1 / 10.0 ps (RS3)
     - 189.4 / 178.4 / 19.4 ps
     - the same tree (RS3)
   * - skew / insertion over both levels, SS (flat)
     - 29.1 / 382.2 ps
     - 19.8 / 382.8 ps (RS3)
     - 29.4 / 382.5 ps
     - 19.8 / 382.8 ps (RS3)
   * - skew / latency at the top, sign-off
     - 24.1 / 388.4 ps
     - 22.7 / 388.6 ps (ST5)
     - 24.2 / 388.4 ps
     - 22.6 / 388.6 ps (TB4)

The partition is untouched: its figures are those of its release 1.0 record
runs, since its final DEF, netlist and SPEF of both steppings carry release
1.0's digests (RS3).
