RS1: make signoff from a clean checkout
=======================================

``make signoff`` ran once in a fresh clone of commit 2fd6700, with ``build/``
an empty link to a folder under ``/var/cache``:

.. code-block:: text

   git clone <repository> rs1 && ln -s <empty folder> rs1/build && cd rs1
   make THREADS=12 signoff

It built both steppings of both levels from the RTL to GDS with their views
(every layout stage on its pinned eight threads), ran the sign-off command with
the release bars on ``vdfe_port``, ``vdfe_top``, ``vdfe_port_b0`` and
``vdfe_top_b0`` one after another at ``-j 12``, and then every own check, the
hand-off check and the B0 proofs. It started at 07:04 and ended at 10:12, and
took 3 hours 8 minutes in all: about 10 minutes of layout, 1 hour 40 minutes of
the four sign-off runs and 1 hour 18 minutes of own checks. Nothing else ran on the machine but a dry run of CI
(``make -k THREADS=4 ci``, 21 minutes, passed) during its first half hour.

Every final DEF, netlist and SPEF of the four configurations came out byte for
byte equal to those of the record runs SO4, ST4, SB2 and TB3.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS vdfe_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vdfe_port_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL vdfe_top_b0 (not signed off): 30 passed; failed: electrical; not applicable: antenna, rebuilt, faults

The B0 top failed the release bars on its six slew items alone, each the clock
trunk pin ``clkbuf_trunk_middle/A`` against the data-path limit of 75 ps
(85.9 ps at SS, 83.1 at TT, 82.5 at FF). Under the release bars the pending
row no longer holds; it is the tool row described in ``b0-limits.rst``. Every
record check passed against ``signoff.csv``, so ``make signoff`` ended with an
error on that item and on nothing else.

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
   * - IR drop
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
   * - transitions of the top, data / clock (``slew-top-b0``)
     -
     - 70.0 / 85.9 ps at SS, all six scenes pass
   * - equivalence with A0, partition / top
     -
     - 22,520 / 14,194 points proved

``make signoff`` ended with ``Error 1`` because the release run of
``vdfe_top_b0`` failed; every own check passed.
