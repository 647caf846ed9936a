B1: margins of the A0 layouts under the B0 limits
=================================================

The routed A0 databases of both levels (layouts of runs P2 and T2, unchanged)
were judged under the B0 constraints and limits before any ECO, to show what
the ECO has to repair. Each level was run alone through the sign-off command's
slack and electrical checks with the B0 configuration, and both levels
together through flat timing with the B0 top constraints. The B0 variants of
the project's own checks were run on the same A0 folders, which stand in for
the B0 databases until these exist.

Starting margins
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 18 12

   * - Figure
     - Partition alone
     - Top alone
     - Flat, both levels
     - B0 limit
   * - hold at FF, 10 ps of hold uncertainty
     - +6.5 ps
     - +4.6 ps
     - +4.8 ps
     - 0
   * - the same with 5 ps (A0)
     - +11.5 ps
     - +9.6 ps
     - +9.8 ps
     - 0
   * - data nets over 75 ps at SS
     - none (worst 71.1 ps)
     - 1 (75.2 ps)
     - not measured
     - none
   * - clock nets over 75 ps at SS
     - none
     - 1 (85.9 ps)
     - not measured
     - see below
   * - hold buffers over standard-cell area
     - 3.51%
     - 10.37%
     - 4.13% (whole design)
     - under 8%
   * - setup at SS
     - +39.8 ps
     - +98.4 ps
     - +37.6 ps
     - 0

Hold stays positive at every level with the larger uncertainty, because the A0
repair aimed at a 12 ps hold margin. Every hold slack falls by the 5 ps added,
and setup, skew, insertion and the T, I and window budgets of flat timing do
not move (38 of 38 items at each corner). The worst hold paths at FF are scan
shift-in paths timed in the functional mode: ``candidate_carry[9][8]`` into
``mult_work[10][3]/SI`` in lane 3 of the partition, and
``u_dec_retime.g_port[2].data[15]`` into ``g_port[3].data[47]/SI`` at the top.

The partition meets the 75 ps transition limit as built. The top has one data
net over it at SS (``net11847`` into ``_16345_/B1``, 75.25 ps, 0.25 ps over) and
one clock net, ``clknet_trunk_root`` into ``clkbuf_trunk_middle/A``, at
85.9 ps at SS, 83.1 ps at TT and 82.5 ps at FF. That pin is the 85.9 ps that
the A0 status table lists as the top's worst transition.

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst clkbuf_trunk_middle/A 0.08585 ns (at most 0.075), _16345_/B1 0.07525 ns (at most 0.075)
   fail slew/func/TT: 1 pins over; worst clkbuf_trunk_middle/A 0.08307 ns (at most 0.075)
   fail slew/func/FF: 1 pins over; worst clkbuf_trunk_middle/A 0.08254 ns (at most 0.075)

Two results need a decision before the ECO can sign off:

- The B0 constraints set ``set_max_transition 75`` on the whole design, so
  sign-off holds the clock trunk to 75 ps as well. The requirement tightens
  data nets only, and the clock tree is frozen in B0, so the ECO cannot repair
  that pin. The limit on data nets would have to be written as a data-path
  limit in the B0 constraints.
- The top's own hold buffers already take 10.37% of its standard-cell area in
  A0 (4,189 cells, 354.4 of 3,418.2 um2), over the 8% that B0 allows, while the
  partition holds 3.51% (1,906 cells, 151.6 of 4,315.5 um2). Counted over the
  whole design, with the eight partitions, the share is 4.13%. Judged level by
  level, ``make hold-buffers-top`` fails before the ECO adds anything.

The B0 sign-off configuration lets 873 of the partition's 29,128 A0 cells
move. For scale, the A0 flow's own repairs from detailed placement to the
final layout moved 765 of 26,909 cells (2.84%), so the ECO's legalization must
hold the cells that it does not resize.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figures
     - Command and folder
   * - partition alone
     - ``signoff run signoff/vdfe_port_b0.toml -D layout=build/vdfe_port -D constraints=build/b0/constraints --only slack,electrical -j 4 --out build/b0/checks/port_a0``
       (SIGNOFF PARTIAL, slack 36 of 36, electrical 13 of 13)
   * - top alone
     - ``signoff run signoff/vdfe_top_b0.toml -D layout=build/vdfe_top -D partition=build/vdfe_port --only slack,electrical -j 4 --out build/b0/checks/top_a0``
       (SIGNOFF FAIL, slack 39 of 39, electrical 7 of 13 on the slews above)
   * - flat, B0 constraints
     - ``make flat-b0 B0_PORT_LAYOUT=build/vdfe_port B0_TOP_LAYOUT=build/vdfe_top``,
       reports in ``build/flat_b0``
   * - flat, A0 constraints, same day
     - ``make --assume-old=build/vdfe_top/final.odb --assume-old=build/vdfe_port/final.odb flat-ss FLAT=build/b0/checks/flat_a0``,
       and ``flat-ff`` alike
   * - hold buffers
     - ``make hold-buffers-port hold-buffers-top B0_PORT_LAYOUT=build/vdfe_port B0_TOP_LAYOUT=build/vdfe_top``;
       the whole-design share adds ``--block vdfe_port=build/vdfe_port/final.def`` to the top's command
   * - moved cells in A0's own repair
     - ``python3 scripts/eco_counts.py build/vdfe_port/final.def --start build/vdfe_port/7_dpl.def --level partition``
       with the kit's LEF

The flat figures at FF with both constraint sets:

.. code-block:: text

   A0  hold, all paths                                          9.8       >=0  PASS
   B0  hold, all paths                                          4.8       >=0  PASS
   B0  hold into partition inputs                              31.6       >=0  PASS
   B0  hold out of partition outputs                           36.7       >=0  PASS

B0 checks on the A0 folders
---------------------------

Every B0 target of ``mk/b0_checks.mk`` takes its layouts from
``B0_PORT_LAYOUT`` and ``B0_TOP_LAYOUT`` (``build/vdfe_port_b0`` and
``build/vdfe_top_b0`` by default), and the B0 idle power from
``B0_IDLE_NETLISTS``, ``B0_IDLE_PORT_SPEF`` and ``B0_IDLE_TOP_SPEF``, which
default to the B0 sign-off runs' netlists and typical parasitics. With these
set to the A0 folders the targets gave:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Result on A0
   * - ``flat-b0``
     - 38 of 38 items at SS and at FF, figures above
   * - ``scan-shift-port-b0``, ``scan-shift-top-b0``
     - routed netlists, 4 chains of 5,564 flops and 36 chains of 47,691 flops,
       every chain passed
   * - ``xcheck-port-b0``, ``xcheck-top-b0``
     - routed netlists, 6 of 6 and 20 of 20 items passed
   * - ``slvt-share-b0``
     - 4,377 of 257,899 cells (1.70%)
   * - ``hold-buffers-port``, ``hold-buffers-top``
     - 3.51% passed, 10.37% failed
   * - ``eco-counts``
     - 0 moved, added, resized or removed at both levels
   * - ``check-frozen``
     - 2 macros, 2 supply pins and 26,015 special wires of the partition, 8
       partitions, 2 supply pins and 92,341 special wires of the top, all equal
   * - ``latency-b0``, ``idle-power-b0``
     - on the netlists and typical parasitics of the last whole A0 sign-off
       run of each level, latency 12 cycles, 1,000 symbols per 1,000 cycles
       and idle power 4.12 of 119.98 mW (3.44%), as in run SC1, in 40 minutes

Seen to fail
------------

The frozen-layout check failed on a copy of the partition's DEF with the
coefficient SRAM moved 216 nm to the east, and on copies with one M5 strap
shortened and one supply pin shape narrowed:

.. code-block:: text

   $ sed 's/^\(    - u_coef_ram.u_ram fakeram7_128x64 + FIXED ( \)62586 49680\( ) N ;\)$/\162802 49680\2/' \
       build/vdfe_port/final.def > build/b0/checks/bad/macro_moved.def
   $ python3 scripts/check_frozen.py build/b0/checks/bad/macro_moved.def --start build/vdfe_port/final.def --lef ...
   vdfe_port: build/b0/checks/bad/macro_moved.def against build/vdfe_port/final.def
     macros               2  FAIL
       macro u_coef_ram.u_ram: fakeram7_128x64 FIXED (62586 49680) N became fakeram7_128x64 FIXED (62802 49680) N
     supply pins          2  PASS
     special wires    26015  PASS
   frozen layout: FAIL

   special net VDD: 1 wires missing and 1 added, for example missing M5 120 + SHAPE STRIPE (140130 1327) (140130 71232)
   supply pin VDD: 1 clauses missing and 1 added, for example missing LAYER M6 ( -69876 -144 ) ( 69876 144 )

The hold-buffer check failed on the top's own A0 layout (above) and on the
partition with ``--limit 3`` (3.51% against under 3%). The moved-instance
count failed with the partition's layout before detailed placement as its
start:

.. code-block:: text

   $ python3 scripts/eco_counts.py build/vdfe_port/final.def --start build/vdfe_port/6_stitch.def --level partition --lef ...
     moved     26091  97.57% of existing, 3072 of them also resized
   eco counts: 26091 of 26741 moved (97.57%) against at most 3%: FAIL

Each of the three scripts also fails on a missing DEF, a master that no LEF
gives, or a section whose entry count differs from its header.

Not checked
-----------

The B0 databases do not exist yet, so no figure here is of B0. Flat timing
measures no transitions, so data-net slews across the partition edges were
judged only level by level. Pin shapes and order of the signal pins are left
to sign-off's frozen check, which both B0 configurations keep. The B0 idle
power reads the A0 functional constraints, which differ from B0's only in
hold uncertainty and transition limit. ``make latency`` itself was not run on
A0, because sign-off's netlists are newer than the A0 workload dump in
``build/idle_power`` and the target would redo it there. The run of
``latency-b0`` above read the same netlists into its own folder.
