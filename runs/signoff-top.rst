Sign-off of the top
===================

ST1: IR drop on stale feed points
---------------------------------

``signoff run signoff/vdfe_top.toml -j 8 --record`` at commit f5c0bb7, on the
top rebuilt from committed sources (the layout of run T2) with the partition of
run SO2. 28 checks passed and one failed. The run took 36 minutes on eight
threads, most of it in DRC.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 854 s
           fail drop/VDD: 2.3191 % (at most 1.6), 16.2 mV at clkbuf_leaf_6__03997_ (315.954, 288.09)
           fail drop/VSS: 2.9674 % (at most 1.6), 20.8 mV at hold18122 (311.715, 205.74)
           note: static, with ideal supplies: VDD at the 448 points of power.sources; VSS at the 448 points of power.sources

The drop map, binned in 20 um squares, showed 10 to 21 mV over the whole east
strip (x above 300 um) and at most 6 mV in the west strip. The committed feed
points had been generated from the top's grid before the die was widened and
heightened to its present 326.6 x 351.5 um. They fed 28 of the 30 M7 straps of
each supply and stopped at y = 310 um, so the easternmost straps, which carry
the decision retiming registers and their clock leaves, had no feed point.
Commit e9a532a regenerated them from the grid (540 VDD and 510 VSS points at
the chip grid's 20 um crossings), and ``make signoff`` now checks that the
committed feed points are the grid's before it runs. A run of the IR check
alone on the regenerated points (IR1) gave 1.39% and 1.36%, both inside the
partitions.

ST3: signed off with the 3-tap baud set
---------------------------------------

The same command at commit 4789b22, with the bench whose baud case plays a
feedback set with a tap count of 3 (run M2) and after the partition's run SO3,
ended in SIGNOFF PASS with every figure of ST2 below unchanged: 29 checks
passed and four were not applicable, in 39 minutes on eight threads. The top's
rows of ``runs/signoff.csv`` are this run's.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1678 s
           note: survivor 103 (control): rtl/vdfe_port.sv:88: u_port2.u_regs.cfg_req_valid stuck at 1 in 'config_rst || cfg_req_valid', in the logic of u_port2.config_enable
   PASS  drc          3 of 3 items passed, 2321 s
   SIGNOFF PASS vdfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

ST2: signed off
---------------

The same command at commit e9a532a ended in SIGNOFF PASS: 29 checks passed and
four were not applicable. It took 37 minutes on eight threads. The ``levels``
check read the partition's SIGNOFF PASS of run SO2.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 133 s
   PASS  ir           2 of 2 items passed, 887 s
           note: static, with ideal supplies: VDD at the 540 points of power.sources; VSS at the 510 points of power.sources
   PASS  mutants      2 of 2 items passed, 1651 s
   PASS  drc          3 of 3 items passed, 2220 s
           note: the deck ran on 238 of the die's 1188 windows; --seed draws others
   SIGNOFF PASS vdfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - setup at SS / TT / FF (func)
     - +98.4 / +214.0 / +275.0 ps, on the scan input budget into port 1
     - 0
   * - hold at FF / TT / SS (func)
     - +9.6 / +13.9 / +26.4 ps, between two decision retiming registers
     - 0
   * - output setup / hold
     - +302.9 ps SS / +47.2 ps FF
     - 0
   * - clock skew at the port registers, SS, ``dsp_clk`` / ``mgmt_clk``
     - 12.7 / 2.4 ps
     - 55.6 / 200 ps
   * - data slew, worst
     - 85.9 ps at SS, at the clock trunk's middle buffer
     - 100 ps
   * - static IR drop, VDD / VSS
     - 1.39% / 1.36%
     - 1.6%
   * - power in the workload's full-load window, TT
     - 153.8 mW, each partition counted with the 17.7 mW of its own run
     -
   * - routing violations, shorts, opens
     - 0, 0, 0
     - 0
   * - mutants, all / control
     - 30 of 30 / 19 of 20
     - 26 / 14

The partitions are timed through their timing views, not flat; flat timing is
run F1. DRC ran on 238 of the die's 1,188 windows, as the command draws them,
and LVS traced the partitions to their pins without looking inside. The
surviving mutant forces port 2's configuration clock gate on, which changes
power only.
