Integration notes
=================

The block is delivered as the routed ``vdfe_top`` with its eight ``vdfe_port``
partitions, in three steppings. A0 is the block as built. B0 is an ECO on each
routed A0 database for an extended-temperature qualification, with 10 ps of
hold uncertainty and a 75 ps transition limit on data nets; the clock trees,
frozen with A0's layout, keep A0's 100 ps in both steppings. B1 is B0 with one
functional change in the top, made as an ECO on the routed B0 top (section
Steppings). ``make handoff`` collects the views of every level and stepping,
A0 in ``build/handoff/a0/``, B0 in ``build/handoff/b0/`` and B1 in
``build/handoff/b1/``, each with a folder per level, and those of the 1 GHz
speed grade in ``build/handoff/1ghz/``. Every figure below names the run in
``runs/`` that measured it.

Sign-off
--------

Sign-off is the ``signoff`` command, and a level is signed off only by a
SIGNOFF PASS. Release 1.3 is commit 3a615da: ``make signoff`` from a clean
checkout of it (run RS5) ran the sign-off command with the release bars on
both steppings, the 1 GHz grade and B1, seven configurations, and every one
passed, as did every own check. Release 1.3 mends two defects of the
top's logic in every stepping and the grade, the monitor's store after an
``MSE_CTRL`` write and the crossing's view of a DSP reset
(``runs/top-mend.rst``), so every top was laid out again; the partitions'
layouts are those of release 1.1. The top figures below are those of the
record runs KT1 (A0), KT2 (B0), KT3 (grade) and KT4 (B1), and the partition
figures those of SO4 and SB2 on the same partition layouts. Releases 1.2
(commit 443b012), 1.1 (f1ee039) and 1.0 (e121345) carry both defects. DRC and
LVS are judged by the sign-off command on the windows of the die that it draws
in each run, and passed in every whole run of every level.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - A0 partition
     - A0 top
     - B0 partition
     - B0 top
   * - verdict
     - PASS, release bars (RS5)
     - PASS, release bars (RS5)
     - PASS, release bars (RS5)
     - PASS, release bars (RS5)
   * - setup slack, SS, 5% OCV
     - +39.8 ps (SO4)
     - +88.5 ps (KT1)
     - +39.8 ps (SB2)
     - +86.9 ps (KT2)
   * - hold slack, FF
     - +11.5 ps (SO4)
     - +4.9 ps (KT1)
     - +8.2 ps (SB2)
     - +7.1 ps (KT2)
   * - hold uncertainty, transition limit
     - 5 ps, 100 ps
     - 5 ps, 100 ps
     - 10 ps, 75 ps on every pin
     - 10 ps, 75 ps on data paths, 100 ps on the clock tree
   * - static IR drop (limit 0.4% / 1.6%)
     - 0.24% (SO4)
     - 1.39% (KT1)
     - 0.26% (SB2)
     - 1.40% (KT2)
   * - power, full load, TT
     - 17.7 mW (SO4)
     - 152.3 mW (KT1)
     - 17.8 mW (SB2)
     - 153.2 mW (KT2)

Flat timing across both levels, an own check, passes at SS and FF in both
steppings: setup +37.6 ps and hold +5.5 ps in A0, and setup +37.6 ps and hold
+7.2 ps with 10 ps of hold uncertainty in B0 (KC1), with the clock skew,
insertion delay and the T, I and window budgets of the specification. On the
routed netlists of both levels the testbench's workload measures a latency of
12 cycles, and a standard-cell power with all ports quiet, at SS, 0.63 V and
100 C, of 7.44% of full load in A0 and 7.46% in B0 (RS5), against 13 cycles
and 15%. At TT the ratio is about 3.5%.

1 GHz grade
-----------

The grade is the same RTL with ``dsp_clk`` at 1.000 ns in the functional mode,
built from synthesis to GDS at that clock on A0's outlines, pins, macro
placement, rows, channels, power grid and clock-tree structure
(``runs/grade-1ghz.rst``). Its layout settings extend A0's, and its netlists
and layouts are its own. Its configurations are ``vdfe_port_1ghz`` and
``vdfe_top_1ghz``, and ``make handoff`` puts its views in
``build/handoff/1ghz/``, named as A0's. Both levels are SIGNOFF PASS under
the release bars (RS5, records GP2 and KT3).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - A0
     - 1 GHz grade
   * - ``dsp_clk`` period
     - 1.111 ns
     - 1.000 ns
   * - partition boundary budget (70% of the period)
     - 778 ps
     - 700 ps
   * - top's maximum delays (resets, crossing)
     - 1.111 ns
     - 1.000 ns
   * - SRAM power taken by the IR check
     - 2 mW each
     - 2.22 mW each
   * - setup / hold, partition
     - +39.8 / +11.5 ps (SO4)
     - +12.0 / +8.0 ps (GP2)
   * - setup / hold, top
     - +88.5 / +4.9 ps (KT1)
     - +40.4 / +7.7 ps (KT3)
   * - power, full load, TT, partition / block
     - 17.7 / 152.3 mW (SO4, KT1)
     - 19.9 / 170.6 mW (GP2, KT3)
   * - standard-cell power, all ports quiet, over full load, SS
     - 7.44% (RS5)
     - 7.44% (RS5)
   * - SLVT share of the block's cells
     - 1.59% (RS3)
     - 5.74% (GC1)
   * - static IR drop, partition / top (limits 0.4% / 1.6%)
     - 0.24% / 1.39% (SO4, KT1)
     - 0.33% / 1.56% (GP2, KT3)
   * - T / I, worst, SS
     - 203 / 177 ps (KC1)
     - 229 / 178 ps (KC1)
   * - top's ``dsp_clk`` reference arrival, late at SS / early at FF
     - 424.0 / 225.7 ps (RS5)
     - 443.3 / 239.3 ps (RS5)
   * - top's ``mgmt_clk`` reference arrival, late at SS / early at FF
     - 168.2 / 90.3 ps (RS5)
     - 163.0 / 85.7 ps (RS5)
   * - partition's ``dsp_clk`` reference arrival, late at SS / early at FF
     - 192.2 / 95.7 ps (RS3)
     - 195.1 / 97.5 ps (GC1)

The port budgets (symbols 445 ps in, decisions 555 ps out, configuration
1.8 ns, idle 500 ps), the shift mode, the management clock, the transition
limit, die, pins and supply feed are A0's. The canceller's and decoder's
clocks must be aligned to the grade's own reference arrivals, which the
grade's hand-off constraints state. Power rises with the clock. The workload's
energy is nearly A0's (7.94 against 7.88 nJ in a partition), and the
partition's leakage rises from 0.30 to 0.31 mW with 5.8% SLVT against A0's
1.6%. The top's IR drop of 1.56% leaves 0.04 points to the limit, computed, as
for A0, with the 540 and 510 feed points of a chip grid at a 20 um pitch. The
grade's power, idle ratio, IR drop and SRAM paths are estimates for the reasons
given under Estimates, with each SRAM taken at 2.22 mW.

Steppings
---------

B0 keeps A0's RTL, floorplan, pins, macros, power grid and clock tree. Its
LEF is A0's, and only the netlists, parasitics, timing views and GDS differ.
The partition gains 515 hold and slew buffers and has 96 cells resized, with
no existing cell moved (run E1). At the top, the ECO adds 1,381 hold buffers
and resizes 237 cells, and no existing cell moves (run E3). Each B0
netlist is proved equal to the A0 netlist of its level, scan paths included
(runs EQ1 and E3).

B1 changes the monitor alone. The chip sees one difference: a pair whose port
runs but sends no valid symbols is left after 256 ``dsp_clk`` cycles, and its
``MSE[i]`` keeps its old value, where A0 and B0 wait on it and stop the
monitor for all 32 pairs (interface reference, section Top address map).
Software that reads ``MSE`` while a port is silent gets the other pairs'
results updated in B1. ``TOP_ID`` is 0xD7 in every stepping, so software must
know the stepping from the chip's own revision. The pins, the LEF and the
partition (B0's, its views handed off again in ``build/handoff/b1/``) are
unchanged, and the top's timing views differ from B0's by the ECO's few
hundred cells. The ECO added 495 cells to the B0 top, resized 18, removed 187
and moved one (run K4); its sign-off setup is 0.2 ps under B0's and its hold
equal (records KT2 and KT4).

Hold cells of the top. The flow keeps the platform's dont-use list, which
leaves every cell of fractional drive strength (the names with ``xp``) out of
synthesis and repair, to ease routing congestion. The top's hold repair alone
may use the kit's delay cells ``HB1xp67`` to ``HB4xp67``, because each hold
cell drives one short net: they give 13 to 37 ps for 0.058 to 0.102 um2, where
a ``BUFx2`` gives 10 to 14 ps for 0.073. With them, and with the repair no
longer padding ends that already meet its margin, the A0 top has 1,393 hold
cells, 3.52% of its cell area (4,189 and 10.37% in release 1.0), and the B0
top 2,192, 5.38%, under the 8% that B0 allows (KC1; 7.39% in release 1.0, when
the ECO changed A0's hold buffers to ``HB1xp67``, which it no longer does).
DRC and LVS passed with these cells in every sign-off run of both tops (KT1,
KT2, RS5).
The partition's hold cells are as in release 1.0.

Transition limits. Data nets are held to 75 ps in B0 at both levels, and the
clock trees, frozen with A0's layout, to A0's 100 ps in both steppings. The
partition's B0 constraints hold every pin to 75 ps, which its clock tree meets
as well. The B0 top's constraints, the hand-off files among them, state the two
limits as ``set_max_transition 100`` on the design and
``set_max_transition -data_path 75`` on every clock. The sign-off command's
timer counts every pin of a propagated clock as a data-path pin, so it holds
the top's clock network to 75 ps too, and the network meets that in both
steppings: the electrical check of the B0 top passed in KT2 and RS5. Since
release 1.1 the partition trunk has a repeater halfway up its spine and a
buffer for each branch of its fork and of each row; on release 1.1's layout
its worst pin, ``u_port7/dsp_clk``, read 47.1 ps at SS and the register tree
58.3 ps (T4). The per-pin figures were not read again on release 1.3's layout.

Obligations of the chip
-----------------------

The block's sign-off figures hold only if the chip provides the following.

- Supply feed. The chip's M8 straps must cross the block at a pitch of at most
  20 um, with a via to every M7 strap of each supply at every crossing. The
  top's IR drop of 1.39% (KT1) was computed with exactly those feed points, 540
  for ``VDD`` and 510 for ``VSS``.
- Clock arrival. The port budgets count from the mean clock arrival at the
  block's port registers, not from the clock pin. At the top that arrival is
  424.0 ps after ``dsp_clk`` late at SS and 225.7 ps early at FF, and 168.2 and
  90.3 ps after ``mgmt_clk`` (hand-off constraints of release 1.3, RS5). The registers that drive ``sym*`` and
  ``lpi_req*`` and take ``dec*`` and ``lpi_quiet*`` must be clocked to meet those
  arrivals, and the hand-off constraints state them as numbers.
- Partition views. The top is timed with each partition as its own timing view
  and parasitics. A chip-level timing run must read the partition's netlist and
  SPEF for each of ``u_port0`` to ``u_port7`` (or its Liberty view of the same
  corner) together with the top's, whose SPEF covers the top's own nets only.
- SRAM views. The figures listed under Estimates rest on the kit's typical-only
  SRAM views and must be checked again with characterized SRAM views before
  tape-out.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``vdfe_top.gds``, ``vdfe_port.gds``
     - layout of each level. The top's GDS holds the partition's eight times.
       The SRAMs are the kit's abstract macros and have no layout of their own.
   * - ``vdfe_top.lef``, ``vdfe_port.lef``
     - abstracts, supply pins on M6 (partition) and M7 (top)
   * - ``*_ss.lib``, ``*_tt.lib``, ``*_ff.lib``
     - timing views, each written with one corner loaded and the parasitics of
       the final layout
   * - ``vdfe_top.v``, ``vdfe_port.v``
     - final netlists, with scan stitched and the clock trees built
   * - ``vdfe_top.spef``, ``vdfe_port.spef``
     - parasitics of the final layout, extracted as sign-off extracts them. The
       kit has one set of extraction rules, so the one file serves SS, TT and
       FF. The top's file covers its own nets only.
   * - ``*.func.sdc``, ``*.shift.sdc``
     - stand-alone constraints of the functional and scan-shift modes, which
       read with these views alone (see below)

Estimates
---------

The kit's SRAMs have a typical timing view alone, so these figures of both
steppings and of the 1 GHz grade are estimates: the setup and hold slack of
every path that starts or
ends at an SRAM pin, at every corner (the SRAMs carry twice the cells' derate
for it), the power of the SRAMs (2 mW each as the limits state, 2.22 mW at
1 GHz) and therefore
the block's power, the idle power ratio and the IR drop. The SRAMs are black
boxes in the GDS, checked at their pins only by DRC and LVS.


Hand-off constraints
--------------------

The flow's constraints place every port delay at the mean clock arrival of the
layout being timed: a procedure of the sign-off tool (``at_mean_arrival``) names
the register whose clock arrives nearest the mean as the delay's reference pin.
The hand-off files are generated from them with that register's arrival written
as a number. A ``-max`` delay counts from its late arrival at SS and a ``-min``
delay from its early arrival at FF, the arrivals that the timer takes from a
reference pin on those paths.

.. list-table:: A0 reference latencies (ps)
   :header-rows: 1
   :widths: 20 20 30 30

   * - Level
     - Clock
     - ``-max``, late at SS
     - ``-min``, early at FF
   * - ``vdfe_port``
     - ``dsp_clk``
     - 192.206
     - 95.724
   * - ``vdfe_top``
     - ``dsp_clk``
     - 424.007
     - 225.730
   * - ``vdfe_top``
     - ``mgmt_clk``
     - 168.221
     - 90.319

The files therefore give setup at SS and hold at FF exactly as sign-off, and
``make check-handoff`` holds them to sign-off's slack within 2 ps (runs HO1
and RS5).
They are not exact at other corners. Timed at SS for hold or at FF for setup,
input paths read pessimistic and output paths optimistic by the difference in
clock latency between SS and FF, up to 162 ps at the top, so hold at SS and
setup at FF must be taken from sign-off.

In the shift mode ``scan_en`` holds the SE pin of every clock gate at 1. OpenSTA
then passes no rising edge through the gate and leaves the registers behind it
untimed, so the shift files set those SE pins to 0 by case analysis. The gates'
enables are then free and the clock passes as through an open gate.

Die and pins
------------

The top is 326.6 x 351.5 um and routes on M1 to M7, so the chip may route over
it on M8 and above. Each partition is 141.9 x 72.4 um and routes on M1 to M6.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Edge
     - Pins
   * - west
     - ``symP_valid`` and ``symP_data``, port 0 at the north, in port and bit
       order
   * - east
     - ``decP_valid`` and ``decP_data``, port 0 at the north
   * - south
     - ``cfg_*``, ``lpi_*``, ``scan_*``, with ``dsp_clk``, ``mgmt_clk``,
       ``dsp_rst_n`` and ``mgmt_rst_n`` at the middle

Port timing
-----------

The input and output delays of the specification count from the mean clock
arrival at the registers of each bus, not from the ``dsp_clk`` pin. The
canceller's and the decoder's clocks must therefore be aligned to that arrival.
The symbol and decision registers sit in the strips and are clocked together
with the partitions, so the arrival is close to T + I.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (after the ``dsp_clk`` pin)
     - SS
     - FF
   * - partition clock pins (T)
     - 185 to 189 ps
     - 128 to 131 ps
   * - T + I, and the strip registers
     - 365 to 382 ps
     - 220 to 240 ps
   * - latest register
     - 382 ps
     - 240 ps

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Bus
     - Budget
     - Against
   * - ``sym*``
     - 445 ps input
     - ``dsp_clk``, driven by ``BUFx4_ASAP7_75t_L``
   * - ``dec*``
     - 555 ps output
     - ``dsp_clk``, 10 fF load
   * - ``cfg_*``
     - 1.8 ns each way
     - ``mgmt_clk``, 5 fF load
   * - ``lpi_*``
     - 500 ps each way
     - ``dsp_clk``, 5 fF load

``dsp_rst_n`` and ``mgmt_rst_n`` are asynchronous and active low. Each is
synchronized inside the block, and either domain can be reset while the other
runs. ``mgmt_rst_n`` must be low across at least three rising edges of
``mgmt_clk``, also at power-up. A ``COEF`` write answered RESET may have
written its SRAM word, so software writes the coefficients again after a DSP
reset. ``mgmt_clk`` is asynchronous to ``dsp_clk``, which must be at least as
fast as ``mgmt_clk`` (interface reference, section Top-level ports).

Power
-----

The supplies are ``VDD`` and ``VSS``. The top's M7 straps, 0.544 um wide and
10.8 um apart for each supply, cover the whole die and join each partition's M6
straps. Over a partition the top owns only M7, which runs north-south, so the
chip grid must feed every M7 strap: its M8 straps must cross the block at a
pitch of at most 20 um, with vias to each M7 strap at every crossing. The top's
IR analysis assumes exactly those feed points. Each SRAM is taken as 2 mW. The
2% static IR limit of each rail is split into 0.4% inside a partition and 1.6%
in the top.

Test
----

There are 36 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 4p to 4p + 3
belong to partition p and hold 1,391 flops each. Chains 32 to 34 hold the top's
``dsp_clk`` flops (778, 778 and 779) and chain 35 its ``mgmt_clk`` flops (853).
The scan flops have only an inverted output, so a chain with an odd number of
flops inverts: every partition chain and chains 34 and 35 do. Shift runs at 100 MHz with
``scan_en`` and ``scan_mode`` high; ``scan_mode`` also hands the reset pins
straight to the logic. The reset synchronizer flops and the SRAMs are not
scanned.
