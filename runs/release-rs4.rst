RS4: release 1.2, make signoff from a clean checkout
====================================================

``make signoff`` ran once in a fresh clone of commit 443b012, with ``build/``
an empty link to a folder under ``/var/cache``:

.. code-block:: text

   git clone <repository> rs4 && ln -s <empty folder> rs4/build && cd rs4
   make THREADS=14 signoff

Commit 443b012 holds the 1 GHz grade (``runs/grade-1ghz.rst``) and the figures
of its record runs GP2 and GT2S in ``signoff.csv``; the commits after it
change documents alone. The make first ran ``check-pending`` (``pass: all 0
pending row(s) are tool rows``), then built both steppings and the grade of
both levels from the RTL to GDS with their views (every layout stage on its
pinned eight threads), ran the sign-off command with the release bars on
``vdfe_port``, ``vdfe_top``, ``vdfe_port_b0``, ``vdfe_top_b0``,
``vdfe_port_1ghz`` and ``vdfe_top_1ghz``, one after another at ``-j 14``, and
then every own check of A0, B0 and the grade. It started at 04:33:30 and
ended at 08:38:05 with status 0, 4 hours 4 minutes 35 seconds in all. The
layout took 10.5 minutes, and the six sign-off runs 1 hour
58 minutes (13, 24, 12, 27, 15 and 26 minutes). A dry run of CI (``make -k
THREADS=2 ci`` in another fresh clone of 443b012, with an empty ``HOME``,
40 minutes, no step failed) ran beside it in its first 45 minutes.

Layouts
-------

The twelve final DEF, netlist and SPEF files of A0 and B0 carry the digests
that ``release-rs3.rst`` gives, and ``cmp`` found their four GDS files equal
to RS3's. Release 1.1's layouts are therefore unchanged by the grade. The
grade's six files and two GDS are byte for byte those of its record runs GP2
and GT2S (layouts GS2 and GT2). Their digests (``sha256sum``):

.. code-block:: text

   47a66fd53a4bf2798c49b1ca2e834ae44463d0d2c6d4722b7f1857a4789ba5e9  vdfe_port_1ghz/final.def
   afe1ef4d9f53ad15280ba8fd637ca0a3368e8656de657339f3cdb484c18bf541  vdfe_port_1ghz/final.v
   5f08f15d2d9ef186d8fa766ecb87b00e78c7e63250f53d734af657b89fe454cf  vdfe_port_1ghz/final.spef
   ddb77fd4e7d57e099f389e0a3a5f9ea199344e5218fd7b510b48de12116c20c0  vdfe_top_1ghz/final.def
   378f938c5edbbe532ba7a5670901a580cfb49aad45c559e034eec8c9817f4e1e  vdfe_top_1ghz/final.v
   4634d0831779550bc48fc87d298fe70cabea6518356d290a4761e450b367090c  vdfe_top_1ghz/final.spef

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS vdfe_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vdfe_port_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vdfe_top_b0: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS vdfe_port_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdfe_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

All six are under the release bars. The lock check passed in each run, and
each record check passed against ``signoff.csv`` (20 or 21 figures). The grade's
top passed its levels check on the grade's partition run of the same make.

.. list-table::
   :header-rows: 1
   :widths: 25 12 13 12 13 12 13

   * - Figure
     - vdfe_port
     - vdfe_top
     - vdfe_port_b0
     - vdfe_top_b0
     - vdfe_port_1ghz
     - vdfe_top_1ghz
   * - period
     - 1.111 ns
     - 1.111 ns
     - 1.111 ns
     - 1.111 ns
     - 1.000 ns
     - 1.000 ns
   * - setup slack, SS
     - +39.8 ps
     - +104.5 ps
     - +39.8 ps
     - +104.5 ps
     - +12.0 ps
     - +47.5 ps
   * - hold slack, FF
     - +11.5 ps
     - +5.5 ps
     - +8.2 ps
     - +7.3 ps
     - +8.0 ps
     - +6.1 ps
   * - IR drop, worse supply
     - 0.24%
     - 1.39%
     - 0.26%
     - 1.40%
     - 0.33%
     - 1.56%
   * - power, full load, TT
     - 17.7 mW
     - 152.5 mW
     - 17.8 mW
     - 153.6 mW
     - 19.9 mW
     - 170.7 mW
   * - cell area
     - 4,315.5 um2
     - 3,144.3 um2
     - 4,355.7 um2
     - 3,257.9 um2
     - 4,284.0 um2
     - 3,126.0 um2
   * - die area
     - 10,269 um2
     - 114,810 um2
     - 10,269 um2
     - 114,810 um2
     - 10,269 um2
     - 114,810 um2

Lines and branches covered are 99.2% and 97.6% in every run, and the mutant
check caught 30 of 30 and 19 of 20.

Own checks
----------

``make -k flat scan-shift-port scan-shift-top xcheck-port xcheck-top
check-floorplan slvt-share latency idle-power hold-buffers-top-a0
check-handoff b0-checks prove-port-b0 prove-top-b0 grade-checks``, as ``make
signoff`` runs them after the sign-off runs, took 1 hour 56 minutes and all
passed. A0's and B0's figures are those of RS3 (``release-rs3.rst``), on the
same layouts: flat setup and hold +37.6 and +6.3 ps in A0, idle power 3.48%
and 3.46%, SLVT 1.59% and 1.56%, hold cells 3.35% at the A0 top and 6.62% at
the B0 top, no moved instance, and the hand-off within 0.05 ps. The grade's:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Check
     - 1 GHz grade
   * - flat timing, SS: setup / hold
     - +14.4 / +26.8 ps
   * - flat timing, FF: setup / hold
     - +191.2 / +0.5 ps
   * - scan shift, partition / top chains
     - 4 / 36 pass
   * - reset check, partition and top
     - pass
   * - floorplan check, both levels
     - pass
   * - SLVT share
     - 5.74%
   * - latency, throughput
     - 12 cycles, 1000 per 1000
   * - standard-cell power quiet over full load
     - 3.47% (4.63 / 133.46 mW)
   * - top's hold cells over its cell area
     - 3.29%
   * - IR feed points of the grade's top
     - A0's, pass
   * - hand-off check, both levels
     - pass

Each figure equals GC1's (``grade-1ghz.rst``).
