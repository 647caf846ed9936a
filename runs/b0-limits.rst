E2, TB2, SB2, TB3, SL1: the B0 top under its corrected limits
==============================================================

The locked limits of the B0 top now keep A0's 100 ps transition limit on every
pin, and the B0 top's constraints carry the 75 ps limit of B0 on data paths
alone: ``set_max_transition 100 [current_design]`` and
``set_max_transition -data_path 75 [all_clocks]``, in the functional and the
shift files (``eco/constraints.patch``, commit 098e64c). The partition's B0
constraints keep 75 ps on every pin.

E2: the top's ECO under the new constraints
-------------------------------------------

The constraints are an input of the top's ECO stage, so ``make gds-top-b0
views-top-b0`` ran it again on the routed A0 database. The partition's ECO was
not rerun, since its constraints did not change.

.. code-block:: text

   eco: 4184 hold cells changed to HB1xp67_ASAP7_75t_L
   A0: 0 pins over the slew limit, worst at SS 75.0 ps at _16345_/B1
   slew: 0 pins over the slew limit, worst at SS 71.1 ps at _16346_/C2
   eco: instances against A0: 0 moved (0.00% of 24875 placed), 1 added, 4185 resized, 0 removed
   B0: hold at FF 4.83 ps, setup at SS 103.43 ps
   B0: cell area 3308.3 um2, hold cells 244.5 um2 (7.39%), of which the ECO's 0.0 um2 (0.00%)

Against run E1, one cell differs: the slew buffer ``load_slew16323``, which E1
had resized to ``BUFx3`` and moved one row up, keeps its A0 cell and place:
under the new constraints the flow's repair resized one cell where it had
resized two. Why that miss went away was not traced. The transition check
below holds every data pin, this buffer's among them, to 75 ps, and it passes. The top now has 0 moved, 1 added and 4,185
resized instances (``make eco-counts``), its hold cells are 7.39% of its cell
area (``make hold-buffers-top``), the frozen macros, pins and grid pass
(``make check-frozen``), and the B0 netlist is proved equal to A0's at all
14,194 compare points with no input held (``make prove-top-b0``). Flat timing
under the B0 constraints (``make flat-b0``) passes at SS and FF with setup
+37.6 ps and hold +4.8 ps, as in BC1, and the B0 top's scan chains (36 of 36)
and reset check (20 of 20) pass.

TB2: a record run that found the partition's GDS changed
--------------------------------------------------------

The first record run of the new top, TB2, ended SIGNOFF FAIL on the levels
check, with the electrical item open:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail vdfe_port: no run of its own has judged this GDS; see 'signoff help levels'

The same ``make`` had merged the B0 partition's GDS again from an unchanged
layout, and the GDS writer had stamped the new file with its time, so the file
was no longer the one that the partition's run SB1 had judged. The top's power
figure then lacked the partitions (11.2 mW for 153.5). The GDS is now written
without time stamps (commit 889fd77), and two writes of the B0 partition's GDS
were byte-identical. TB2's record was not kept.

SB2 and TB3: record runs
------------------------

The B0 partition was judged again on its GDS (SB2), and then the B0 top (TB3),
each a whole run with ``--record`` at ``-j 12``:

.. code-block:: text

   SB2  SIGNOFF PASS vdfe_port_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   TB3  OPEN  electrical   7 of 13 items passed, 124 s
   TB3  SIGNOFF OPEN vdfe_top_b0 (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, faults, record

TB3 took 29 minutes and SB2 14. Its figures replace E1's in ``signoff.csv``:
setup +98.4 ps at SS, hold +4.6 ps at FF, 3,308.3 um2 of cells and 153.46 mW,
with IR drop, DRC, LVS and every other check passed.

The electrical check's slew report of TB3 at SS in the functional mode holds
the trunk pin to the data-path limit, not to 100 ps, as the constraints that
the check read show:

.. code-block:: text

   timing/func/SS/effective.sdc
   set_max_transition 0.100000 [current_design]
   set_max_transition -data_path 0.075000 [get_clocks {dsp_clk}]
   set_max_transition -data_path 0.075000 [get_clocks {mgmt_clk}]

   timing/func/SS/max_slew.rpt
   Pin                                        Limit        Slew       Slack
   ------------------------------------------------------------------------
   clkbuf_trunk_middle/A                   0.075000    0.085852   -0.010852 (VIOLATED)

   report
   fail slew/func/SS: 1 pins over; worst clkbuf_trunk_middle/A 0.08585 ns (at most 0.075)
   fail slew/func/TT: 1 pins over; worst clkbuf_trunk_middle/A 0.08307 ns (at most 0.075)
   fail slew/func/FF: 1 pins over; worst clkbuf_trunk_middle/A 0.08254 ns (at most 0.075)
   (the same three in the shift mode)

Every data pin stays under 75 ps, so none is in the report. The timer that the
sign-off command runs counts every pin of a propagated clock as a data-path
pin. In a standalone session on the B0 top, a data-path limit of 20 ps put 380
clock-tree pins among the violators, ``clkbuf_trunk_middle/A`` first, and a
clock-path limit of 20 ps put none. No constraint of this timer can therefore
give the clock tree a looser limit than the data paths, and the row
``vdfe_top_b0:electrical:slew/*`` went back into ``signoff/pending`` as a tool
row.

SL1: the transition check that stands in
----------------------------------------

``make slew-top-b0`` reads the netlist and each corner's parasitics of the B0
top's sign-off run with the B0 partition's timing views, applies each mode's
constraints with propagated clocks, reports the transition of every pin, and
holds each pin that lies on a clock network to 100 ps and every other pin to
75 ps. On TB3 it passed in all six scenes:

.. code-block:: text

   func.SS   data pins: 76092, worst 70.0 ps at load_slew12540/A, limit 75 ps, 0 over: pass
   func.SS   clock pins: 3855, worst 85.9 ps at clkbuf_trunk_middle/A, limit 100 ps, 0 over: pass
   func.TT   data pins: 76092, worst 62.0 ps at load_slew12540/A, limit 75 ps, 0 over: pass
   func.TT   clock pins: 3855, worst 83.1 ps at clkbuf_trunk_middle/A, limit 100 ps, 0 over: pass
   func.FF   data pins: 76092, worst 58.6 ps at load_slew12540/A, limit 75 ps, 0 over: pass
   func.FF   clock pins: 3855, worst 82.5 ps at clkbuf_trunk_middle/A, limit 100 ps, 0 over: pass
   shift     the same worst pins and figures, over 76000 data pins

It was seen to fail on the A0 top under the B0 constraints, where one data pin
reads 75.3 ps at SS:

.. code-block:: text

   make slew-top-b0 B0_SLEW=build/slew_a0_bad B0_SLEW_RUN=build/signoff/vdfe_top B0_SLEW_PARTITION=build/vdfe_port
   data pins: 76090, worst 75.3 ps at _16345_/B1, limit 75 ps, 1 over: FAIL
   clock pins: 3855, worst 85.9 ps at clkbuf_trunk_middle/A, limit 100 ps, 0 over: pass
