1 GHz grade
===========

The grade is release 1.1's RTL (frozen at a58d897, ``NUM_TAPS`` 10) with
``dsp_clk`` at 1.000 ns in the functional mode, on A0's outlines, pins,
macros, rows, channels, grid and clock-tree structure. Slack is in ps, setup
at SS and hold at FF unless a corner is named. GS2, GT2, GP1 and GT2S ran on
the tree that was then committed as 34d270c, and GP2 on that of 8cf9f83 (the
stage and sign-off inputs hash the same).

DG2: release 1.1 at 1.000 ns
----------------------------

Method. OpenROAD's timer read release 1.1's sign-off files from RS3 (the
partition's and the top's final netlist, SS and FF parasitics of the sign-off
run, the partition's timing views for the top) with copies of the constraints
at a period of 1000 ps, a partition boundary of 700 ps and the top's maximum
delays at 1000 ps. At 1.111 ns the same scripts give the sign-off figures
exactly (partition +39.81 / +11.48, top +104.50 / +5.54). It is a timing study,
not a sign-off run, made after the grade's first builds as a comparison. It
left out TT, the shift mode and flat timing, timed the top with the
partition's views of 1.111 ns, and could not change flops to SLVT, since the
flow reads no sequential SLVT library.

The partition fails by 65.4 ps, with a total of -4,844.2 ps over 123
endpoints. Every one is a lane register, and no SRAM pin, boundary port or
other register fails. The plan's count was 125 endpoints, all in the closing
stages. The candidate registers, where the closing stage's loops end, keep
+95.5 ps, and the misses lie in the partial sums and the select loop.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 14 30

   * - Class (``u_datapath.g_lane[*].u_lane.``)
     - Ends
     - Worst
     - Total
     - Stage
   * - ``partial_history[*]``
     - 41
     - -65.4
     - -1,902.8
     - partial sum, taps 3 to 10
   * - ``partial_base[*]``
     - 10
     - -30.0
     - -180.6
     - partial sum, sample and far cross terms
   * - ``second_decision[*]``
     - 13
     - -62.8
     - -659.8
     - select loop, tap-2 copy
   * - ``history[1][*]``
     - 13
     - -58.5
     - -580.3
     - select loop
   * - ``cross_decision[*]``
     - 10
     - -56.4
     - -428.7
     - select loop, next-lane copy
   * - ``residual[*]``
     - 30
     - -55.6
     - -949.8
     - select loop, slicer residual
   * - ``select_decision[*]``
     - 6
     - -40.5
     - -142.1
     - select loop, select copy

The worst path of each class is 29 to 39 cells deep, with 887 to 909 ps of
cell delay and 3 to 11 ps of wire, mostly LVT cells of x1 drive. The
partial-sum paths are ripple chains of ``FAx1`` cells into which timing repair
at 1.111 ns put pairs of inverters (281 of the 908 ps on the worst path).
The select-loop paths spend 145 to 190 ps in the select decode and its fan-out
of 16 to 22 before the candidate multiplexer, then the carry chain and the
slicer. The tree gives these paths no useful skew, since every capture
register is clocked 11.5 to 15 ps before its launch register.

.. code-block:: text

        4    3.57   50.59   84.45  277.97 v u_datapath.stage_valid[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       22   13.42   32.33   24.09  356.92 v _27322_/Y (INVx5_ASAP7_75t_L)
        8   11.13   35.93   46.33  437.85 v rebuffer1411/Y (BUFx4_ASAP7_75t_L)

LVT cells were also changed to SLVT in the timer, on the routed wires. Every
LVT cell on the failing paths (6,869) gives +6.8 ps at a 25.2% SLVT share,
past the top's IR bound of about 17% (design review, G1). Changed by slack,
778 cells reach 0 ps at 4.25% and 1,041 reach +10.1 ps at 5.15%. Hold does not
change with the period (+11.48 ps, also with the 1,041 changes).

The top fails on one path alone, ``scan_in[4]`` into ``u_port1/scan_in[0]`` in
the functional mode, at -6.5 ps (nine buffers, 218 ps, already SLVT). The
worst ``dp_clk_en`` path has +299.3 ps.

Fixes by class:

- Partial sums: synthesis at the grade's clock, which builds the adders for
  1.000 ns rather than 1.111 ns, then SLVT by slack.
- Select loop: SLVT and sizing by slack on the select decode, its fan-out and
  the carry chain, from the layout's timing repair.
- ``scan_in`` at the top: the top's own repair at the grade's clock, since its
  functional budget stays A0's.

Method
------

The grade is built from synthesis at its own clock on A0's floorplan, as the
plan gives, and not by an ECO on release 1.1's routed databases. The failing
paths are deep logic with almost no wire, and a build at the new period lets
synthesis and repair rebuild and size them rather than only change their
threshold voltage. The build also gives the grade its own databases from the
start, so that release 1.1's stay untouched. DG2, made afterwards, shows that
an ECO could also have closed the partition. By its estimate a change of
threshold voltages alone reaches about +10 ps with 1,041 cells (5.15% SLVT)
and stops at +15 ps, when the worst path has no LVT cell left. The build
reached +12.0 ps in sign-off (GP2) with 5.8% SLVT (GS2's layout).

SLVT is chosen by slack. The grade's partition is synthesized to LVT alone,
and the layout's timing repair may use SLVT. Before detailed routing that
repair sizes all cells together for slack and area, so SLVT also lands on
paths that met (its own note says so), and 1,601 cells (5.8%) end SLVT. The
SLVT cells are therefore not confined to the loop cones, and a repair of the
failing paths alone was not tried. A trial of the repair's power recovery on
GS2's routed partition (run GR1, cells kept to their footprint, all spare slack
given to power) changed SLVT from 1,601 to 1,307 cells (4.8%) and setup from
+8.0 to +0.9 ps in the flow's timing, so most of the SLVT stands where the
slack needs it. It was not adopted. The order of the limits on SLVT is the
top's IR drop (about 17%), the 28% share, then quiet power.

Constraints
-----------

Every constraint that scales with ``dsp_clk`` is derived from one line,
``set dsp_period 1111``, in each of the three constraints files that have
such a constraint. These are the partition boundary at 70% of the period,
rounded to the picosecond (778 ps, 700 ps at 1.000 ns), and the top's maximum
delays of one period, three in the functional mode and two in the shift mode. ``make
grade-constraints`` writes the grade's files from A0's with that line at 1000
(``scripts/grade_constraints.py``). A0's constraints as read are unchanged, as
a ``write_sdc`` of the old and the new files on A0's netlists is equal for both
modes of both levels. Between the grades, ``write_sdc`` differs in these lines
alone:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Lines that differ, A0 to the grade
   * - ``vdfe_port.func.sdc``
     - the period, 1111 to 1000; 98 input and 102 output delays of the
       boundary, 778 to 700
   * - ``vdfe_port.shift.sdc``
     - none
   * - ``vdfe_top.func.sdc``
     - the period; the maximum delays of both resets and both crossing
       directions, 1111 to 1000
   * - ``vdfe_top.shift.sdc``
     - the maximum delays of both crossing directions, 1111 to 1000

With these changes in (commit dbc31f9), ``make all`` from an empty build gave
release 1.1's twelve final DEF, netlist and SPEF files with the digests of
``release-rs3.rst``, and its four GDS equal to RS3's by ``cmp``. The same build
brought up to 34d270c, which also changed the synthesis script and the clock
tree and global routing stages that A0 runs, redid A0's and B0's stages from
synthesis and gave the same files again. It built the grade too, equal to
GS2's and GT2's layouts, with four threads of synthesis against eight.

Builds
------

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 16 16

   * - Run
     - Change
     - Placed
     - Routed, flow
     - SLVT
   * - GS1
     - partition, synthesis at 1000 ps with LVT and SLVT (20,135 cells,
       -42.3 ps at ideal clocks, a 35 ps miss by synthesis's layout estimate,
       on output ports)
     - +22.1
     - +10.0 / +10.8
     - 19.0% (5,482 of 28,859)
   * - GS2
     - partition, synthesis to LVT, SLVT by timing repair (20,409 cells)
     - +34.8
     - +8.0 / +9.1
     - 5.8% (1,601 of 27,423)
   * - GT1
     - top on GS2's views
     - +38.0
     - stopped at the tree
     - 4.7% placed
   * - GT2
     - top, trunk-delay window of 12 ps
     - +38.0
     - +64.9 / +12.3
     - \-

GS1's tree stage first stopped on five pins up to 6 ps over the 100 ps slew
limit, among them the scan enable of a lane's candidate registers, because
setup repair at 1.000 ns rebuffered nets that the design repair had met. The grade's
partition repairs its limits again after setup repair, at the tree and at
global routing. GS1 then met timing, but with 19% SLVT, above the bound of
about 17% that the design review's G1 estimates for the top's IR drop. GS2 maps
the partition to LVT and leaves SLVT to repair. It ends with 5.8% SLVT, setup
+8.0 and hold +9.1 in the flow. Its placed utilization is 52.8%, within 52% to
57%, on A0's core of 139.752 x 70.2 um.

GT1 stopped at the tree on the 250 ps bound of T, at 353 to 354 ps at SS
(the loop's own last reading was 351.2 ps). The trunk's delay loop inserts a
buffer at the trunk's root or ahead of the register tree until the partition
pins lie within half a step of their neighbours less I. A buffer ahead of the
register tree also unloads the root net, which brings the partition pins about
20 ps earlier. The steps therefore moved the gap by about 44 and 25 ps in turn,
and the loop ran -26.4, +17.5, -10.3, +13.9 and on to its limit of twelve
buffers. GT2 widens the window to 12 ps in the grade's top settings and stops
at -10.3, with T at 230.5 ps at the tree. The top's setup after the tree was -13.1 ps; global routing and its
repair gave +6.5, and the finished layout +64.9 in the flow.

No last violation was left for an ECO stage, since both levels meet timing in
sign-off from the flow.

The failing classes of DG2, timed the same way on GP2's sign-off files (worst
path into each register group at SS; the script of DG2 with GP2's netlist,
parasitics and the grade's constraints):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group (``g_lane[*].u_lane.``)
     - Release 1.1 at 1.000 ns (DG2)
     - Grade (GP2)
   * - ``partial_history``
     - -65.4
     - +20.9
   * - ``partial_base``
     - -30.0
     - +35.6
   * - ``second_decision``
     - -62.8
     - +97.9
   * - ``history``
     - -58.5
     - +105.7
   * - ``cross_decision``
     - -56.4
     - +89.4
   * - ``residual``
     - -55.6
     - +94.7
   * - ``select_decision``
     - -40.5
     - +118.8
   * - paths from the input ports
     - +6.8
     - +12.0

The worst path of the grade's partition now starts at an input port (the
boundary budget of 700 ps), and the select loop, rebuilt at the new period,
has 89 ps or more.

G1E: the top's IR drop from placed power
----------------------------------------

The sign-off command extracts only routed nets, so the estimate scales release
1.1's sign-off drop (1.39%, ST5) with the block's power. Power at TT was taken
by OpenROAD on the placed databases of both grades (``7_dpl``), with placement
parasitics and an input activity of 0.1. At placement the grade has 4.7% SLVT
at the top and 5.6% in the partition, 5.5% of the block's cells. The estimate
was made once GT2 had been routed on A0's grid, so it did not decide the grid.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 14

   * - Placed power, TT
     - A0
     - grade
     - ratio
   * - partition
     - 25.1 mW
     - 28.2 mW
     - 1.123
   * - top's own cells
     - 17.9 mW
     - 18.5 mW
     - 1.034

With release 1.1's sign-off power (8 x 17.70 mW of partitions and 10.9 mW of
the top's own cells), the grade draws about 8 x 19.88 + 11.3 = 170.3 mW, 1.117
times A0's 152.5 mW, and the top's drop comes to about 1.39% x 1.117 = 1.55%,
under 1.6%. The sign-off run of the top read 1.56% on ``VDD`` and 1.53% on
``VSS`` (GT2S), with the 540 and 510 feed points of the chip grid's 20 um
pitch. Neither asks for a stronger grid, and the grid is A0's.

Sign-off
--------

GP1 is a whole run of ``vdfe_port_1ghz`` on GS2 without the record, which
failed its record check alone, since ``signoff.csv`` had no row for it yet.
GT2S is the record run of ``vdfe_top_1ghz`` on GT2. Its other 28 checks passed,
and its levels check failed because the partition's run then was GP1. GP2, the
partition's record run on the same layout at commit 8cf9f83, is SIGNOFF PASS
with 28 passed. Under the release bars both levels are SIGNOFF PASS in the
release run RS4 (``release-rs4.rst``), the top's levels check among its 30.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``vdfe_port_1ghz``
     - ``vdfe_top_1ghz``
     - A0, for comparison
   * - verdict
     - PASS (GP2), release bars PASS (RS4)
     - all but levels passed (GT2S), release bars PASS (RS4)
     - PASS (RS3)
   * - setup / hold
     - +12.0 / +8.0
     - +47.5 / +6.1
     - +39.8 / +11.5 and +104.5 / +5.5
   * - cell area
     - 4,284 um2
     - 3,126 um2
     - 4,316 and 3,144 um2
   * - power, full load, TT
     - 19.86 mW
     - 170.7 mW
     - 17.70 and 152.5 mW
   * - static IR drop
     - 0.33% (limit 0.4%)
     - 1.56% (limit 1.6%)
     - 0.24% and 1.39%
   * - die area
     - 10,269 um2
     - 114,810 um2
     - the same

Own checks
----------

``make grade-checks`` runs every own check of A0 on the grade's layouts. Run
GC1 ran its targets on GS2 and GT2 in two parts, the checks on the layouts at
commit 34d270c (the IR feed-point check again at 823eb6e, after it had failed
on the first line of the two files alone, which names the layout each was
written from), and latency, idle power and the hand-off check, which read the
sign-off runs, at 443b012 on GP2 and GT2S. The feed-point check passed again
at c29fda3.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Check
     - Grade
     - Limit
   * - flat setup / hold, SS
     - +14.4 / +26.8
     - 0
   * - flat setup / hold, FF
     - +191.2 / +0.5
     - 0
   * - skew / insertion, SS
     - 22.5 / 408.1
     - 100 / 595
   * - T / I / window, worst, SS
     - 229.8 / 178.3 / 15.6
     - 250 / 250 / 50
   * - window, worst, FF
     - 24.0
     - 50
   * - worst ``dp_clk_en`` path into a partition's root clock gate, SS
     - +275.1
     - 0
   * - scan shift
     - 36 chains, 47,691 flops
     - every chain
   * - unknown control outputs after reset
     - none
     - none
   * - placed partition utilization
     - 52.8%
     - 52% to 57%
   * - SLVT share of the block's cells
     - 5.74%
     - 28%
   * - top's hold cells over its cell area
     - 3.29% (1,309 cells)
     - 4%
   * - latency, quiet power over full load
     - 12 cycles, 3.47% (4.63 / 133.46 mW)
     - 13 cycles, 15%
   * - hand-off constraints against sign-off
     - within 0.05 ps
     - 2 ps
   * - IR feed points of the grade's top
     - A0's 540 and 510
     - equal

Flat hold at FF is +0.5 ps, on ``u_dec_retime.g_port[4].data[13]`` to
``dec4_data[13]``. Flat timing takes the register nearest the mean clock
arrival of both levels as the output delay's reference, here a partition
register clocked 49 ps after the strip register at FF, where the top's own
repair times the port against the top's registers alone. The margin is thin
and listed as a weakness.

Left out or unmet
-----------------

- The functional ``scan_in`` budget of 555 ps is A0's and not scaled with the
  period. The top's repair meets it.
- The IR estimate scales one figure by power and ignores where the current
  moved. The sign-off run, not the estimate, judges the drop, and the estimate
  came after the top was routed.
- SLVT is not confined to the loop cones (see Method). A repair restricted to
  failing paths was not tried, and power recovery (GR1) gave 0.3 points of
  SLVT for 7 ps of setup.
- Flat hold at FF is +0.5 ps, and the top's IR drop leaves 0.04 points to its
  limit.
- GS1's first stop at the tree and GT1's loop readings were read from their
  stage logs, which the next runs of those stages replaced; only the make logs
  of those runs are kept.
- The figures that involve SRAM paths, SRAM power and IR drop rest on the
  kit's typical-only SRAM views, as in A0.
