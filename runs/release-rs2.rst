RS2: release 1.0, make signoff from a clean checkout
====================================================

``make signoff`` ran once in a fresh clone of commit e121345, with ``build/``
an empty link to a folder under ``/var/cache``, on a machine that had been
replaced since RS1 and whose ``/var/cache`` started empty:

.. code-block:: text

   git clone <repository> rs2 && ln -s <empty folder> rs2/build && cd rs2
   make THREADS=12 signoff

Commit e121345 is the first in which ``make signoff`` gives the B0 top a whole
run without the release bars, after checking that every pending row is a tool
row; the commits after it change documents alone. The make first ran
``check-pending``, then built both steppings of both levels from the RTL to
GDS with their views (every layout stage on its pinned eight threads), ran the
sign-off command with the release bars on ``vdfe_port``, ``vdfe_top`` and
``vdfe_port_b0`` and a whole run on ``vdfe_top_b0``, one after another at
``-j 12``, and then every own check, the hand-off check and the B0 proofs. It
started at 12:09:10 and ended at 14:50:43 with status 0, and took 2 hours
41 minutes 33 seconds in all (``real 161m32.778s``): 5 minutes of layout, 1 hour
12 minutes of the four sign-off runs (14, 22, 10 and 26 minutes) and 1 hour
24 minutes of own checks. A dry run of CI (``make -k THREADS=4 ci`` with an
empty ``HOME``, 18 minutes, passed) ran beside it in its first 20 minutes;
from 13:33 to 13:38 the rebuild of RS1's commit described below ran on eight
threads, while the own checks ran.

Byte comparison with RS1
------------------------

RS1's build folder was lost with the replaced machine, so RS1's own files
could not be compared. In their place, a fresh clone of RS1's commit 2fd6700
with an empty build folder ran ``make THREADS=4 gds-port gds-top gds-port-b0
gds-top-b0`` (4 minutes 48 seconds), and ``cmp`` compared its files with
RS2's. All twelve final DEF, netlist and SPEF files of the four configurations
are byte for byte equal, and so are the four final GDS files. RS1 had found its
own files byte for byte equal to those of the record runs SO4, ST4, SB2 and
TB3. The digests below are ``sha256sum`` of RS2's files, kept here so that a
later run can be compared without a rebuild:

.. code-block:: text

   2f88a8683a4a27ba940e3b729c4e96957d18939d9bc3acf076fcf4570aef89c3  vdfe_port/final.def
   09acc6c9b87df8923b14b1a4ab890358d4694d315055620cf4c948eadb805dc4  vdfe_port/final.v
   ef39992d855bd61b199b555ea8f8da602ba792a801829d073b07a56c0ab6ad7e  vdfe_port/final.spef
   33aa3ee462055e1f337f38a36fece8ae9e4b5f49903ed0d69e6ca192ea6e2728  vdfe_top/final.def
   65da9d89d912d61c266019d173bd06655e89174d9115f6f899314f7d511c8498  vdfe_top/final.v
   85e70112bfc5fcd281b745daf9020bee41cfce9d01aa6a7b313cd25c875fb5f0  vdfe_top/final.spef
   a2b7e62598bdf612499d50231ab18d668d2e221025652185c799401875b64e92  vdfe_port_b0/final.def
   82249845b77060f1c6549bb346a60067fcc57fd590b57954357c1f6724dcf262  vdfe_port_b0/final.v
   c0016491c6ed37cd28d55670401beead578369d98872d3bbc425abf40942ec70  vdfe_port_b0/final.spef
   cc74b503974015ff774e9ce94adcbffdd7c9e4cbaa4165edb3636dd0248fb71f  vdfe_top_b0/final.def
   dba666fd487f8d844b8d702b5ced5c328e96f923248917cb9bf6fa83d4e4fec1  vdfe_top_b0/final.v
   b32c3a59af27fbf028e7a54e5c3b38328fe8e19a148fecc4a3e3980d16804077  vdfe_top_b0/final.spef

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS vdfe_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vdfe_port_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN vdfe_top_b0 (not signed off): 30 passed; open: electrical; not applicable: antenna, rebuilt, faults

The first three lines are under the release bars. The B0 top's run is a whole
run without them, and is not signed off by the command: all that failed is its
six slew items, each on the pending list as the tool row described in
``b0-limits.rst``. Its electrical check held the frozen clock trunk pin
``clkbuf_trunk_middle/A`` to the data-path limit:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 94 s
           fail slew/func/SS: 1 pins over; worst clkbuf_trunk_middle/A 0.08585 ns (at most 0.075) [open: tool: ...]
           fail slew/func/TT: 1 pins over; worst clkbuf_trunk_middle/A 0.08307 ns (at most 0.075) [open: tool: ...]
           fail slew/func/FF: 1 pins over; worst clkbuf_trunk_middle/A 0.08254 ns (at most 0.075) [open: tool: ...]
           fail slew/shift/SS: 1 pins over; worst clkbuf_trunk_middle/A 0.08585 ns (at most 0.075) [open: tool: ...]
           fail slew/shift/TT: 1 pins over; worst clkbuf_trunk_middle/A 0.08307 ns (at most 0.075) [open: tool: ...]
           fail slew/shift/FF: 1 pins over; worst clkbuf_trunk_middle/A 0.08254 ns (at most 0.075) [open: tool: ...]

(The text of the pending row, given in full in the command's output, is
shortened to ``...`` here.) Every record check passed against
``signoff.csv``; the B0 top's run was made without ``--record``, so the file
is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - vdfe_port
     - vdfe_top
     - vdfe_port_b0
     - vdfe_top_b0
   * - setup slack, SS
     - +39.8 ps
     - +98.4 ps
     - +39.8 ps
     - +98.4 ps
   * - hold slack, FF
     - +11.5 ps
     - +9.6 ps
     - +8.2 ps
     - +4.6 ps
   * - IR drop, worse supply
     - 0.24%
     - 1.39%
     - 0.26%
     - 1.40%
   * - power, full load, TT
     - 17.7 mW
     - 153.8 mW
     - 17.8 mW
     - 153.5 mW
   * - cell area
     - 4,315.5 um2
     - 3,418.2 um2
     - 4,355.7 um2
     - 3,308.3 um2
   * - die area
     - 10,269 um2
     - 114,810 um2
     - 10,269 um2
     - 114,810 um2

The sign-off rtl check of each partition proved 5,525 of 5,626 registers'
next states and left 101 of 17,127 compare points, the lane history
registers, to 64 random runs of 20,000 cycles with no difference.

Own checks
----------

``make -k flat scan-shift-port scan-shift-top xcheck-port xcheck-top
check-floorplan slvt-share latency idle-power check-handoff b0-checks
prove-port-b0 prove-top-b0``, as ``make signoff`` runs them after the sign-off
runs, all passed:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Check
     - A0
     - B0
   * - flat timing, SS: setup / skew / insertion
     - +37.6 / 29.1 / 382.2 ps
     - +37.6 / 29.4 / 382.5 ps
   * - flat timing, FF: hold
     - +9.8 ps
     - +4.8 ps
   * - flat timing items, each corner
     - 38 of 38
     - 38 of 38
   * - T / I / top registers off T + I, worst partition, SS
     - 189.4 / 178.4 / 19.4 ps
     - 189.4 / 178.4 / 19.4 ps
   * - scan shift, partition / top chains
     - 4 / 36 pass
     - 4 / 36 pass
   * - reset check, partition / top outputs
     - 6 / 20 pass
     - 6 / 20 pass
   * - floorplan check, both levels
     - pass
     -
   * - SLVT share
     - 1.70%
     - 1.67%
   * - latency, throughput
     - 12 cycles, 1000 per 1000
     - 12 cycles, 1000 per 1000
   * - standard-cell power quiet over full load
     - 3.44% (4.12 / 119.98 mW)
     - 3.45% (4.12 / 119.63 mW)
   * - hand-off check, both levels
     - 16 of 16, within 0.05 ps
     - 16 of 16, within 0.03 ps
   * - hold cells, partition / top
     -
     - 4.40% / 7.39%
   * - moved instances, partition / top
     -
     - 0 of 29,128 / 0 (1 added, 4,185 resized)
   * - frozen macros, supply pins and grid
     -
     - pass, both levels
   * - equivalence with A0, partition / top
     -
     - 22,520 / 14,194 points proved

The stand-in for the B0 top's slew items, ``make slew-top-b0``, read the
netlist and each corner's parasitics of the B0 top's sign-off run:

.. code-block:: text

   build/slew_b0/func.SS/figures.txt:data pins: 76092, worst 70.0 ps at load_slew12540/A, limit 75 ps, 0 over: pass
   build/slew_b0/func.SS/figures.txt:clock pins: 3855, worst 85.9 ps at clkbuf_trunk_middle/A, limit 100 ps, 0 over: pass
   build/slew_b0/func.TT/figures.txt:data pins: 76092, worst 62.0 ps at load_slew12540/A, limit 75 ps, 0 over: pass
   build/slew_b0/func.TT/figures.txt:clock pins: 3855, worst 83.1 ps at clkbuf_trunk_middle/A, limit 100 ps, 0 over: pass
   build/slew_b0/func.FF/figures.txt:data pins: 76092, worst 58.6 ps at load_slew12540/A, limit 75 ps, 0 over: pass
   build/slew_b0/func.FF/figures.txt:clock pins: 3855, worst 82.5 ps at clkbuf_trunk_middle/A, limit 100 ps, 0 over: pass
   build/slew_b0/shift.SS/figures.txt:data pins: 76000, worst 70.0 ps at load_slew12540/A, limit 75 ps, 0 over: pass
   build/slew_b0/shift.SS/figures.txt:clock pins: 3855, worst 85.9 ps at clkbuf_trunk_middle/A, limit 100 ps, 0 over: pass
   build/slew_b0/shift.TT/figures.txt:data pins: 76000, worst 62.0 ps at load_slew12540/A, limit 75 ps, 0 over: pass
   build/slew_b0/shift.TT/figures.txt:clock pins: 3855, worst 83.1 ps at clkbuf_trunk_middle/A, limit 100 ps, 0 over: pass
   build/slew_b0/shift.FF/figures.txt:data pins: 76000, worst 58.6 ps at load_slew12540/A, limit 75 ps, 0 over: pass
   build/slew_b0/shift.FF/figures.txt:clock pins: 3855, worst 82.5 ps at clkbuf_trunk_middle/A, limit 100 ps, 0 over: pass

The pending-row check, seen to fail
-----------------------------------

``check-pending`` is the first prerequisite of ``make signoff``, so that a
whole run of the B0 top cannot end OPEN on a design item. RS2's make printed
``pass: all 1 pending row(s) are tool rows``. To see it fail, a fresh clone of
e121345 with an empty build link had one row added to ``signoff/pending``
whose reason is not a tool reason, and ran ``make THREADS=4 signoff``. It
stopped with status 2 in 0.1 seconds, before any stage or run, and left the
build folder empty:

.. code-block:: text

   /opt/eda/bin/python3 scripts/check_pending.py signoff/pending tb/pending
   signoff/pending: 2 row(s)
   tb/pending: no such list, so no rows
   signoff/pending:2: vdfe_top_b0:goals:power_mw: the reason does not begin with 'tool:': 3% over; the hold buffers of B0 were not yet trimmed
   FAIL: 1 of the pending rows are not tool rows
   make: *** [Makefile:265: check-pending] Error 1
