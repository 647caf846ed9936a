SO4, ST4, SR1, TR1: A0 rebuilt from a clean checkout, recorded and released
============================================================================

Both levels were built again from a fresh clone of commit 21e8f72 into an empty
build folder, with every layout stage on the pinned eight threads
(``make THREADS=8 gds-port views-port`` and then ``gds-top views-top``). The
partition had been built on twelve threads before, the top on eight. Every
DEF, netlist, LEF and Liberty view came out byte for byte equal to those of
runs P2 and T2, so the thread count did not change the partition.

The sign-off command then ran on that build, one whole run at a time: first
each level with ``--record`` (SO4, ST4), then each with ``--release`` and its
own ``--out`` (SR1, TR1). The release runs apply the bars of a release, in
which nothing may be open and the main figures must lie within 2% of
``runs/signoff.csv``. ``signoff/pending`` was empty for all four.

.. code-block:: text

   SO4  SIGNOFF PASS vdfe_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ST4  SIGNOFF PASS vdfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SR1  PASS  record       20 of 20 items passed, 0 s
   SR1  SIGNOFF PASS vdfe_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   TR1  PASS  levels       1 of 1 items passed, 0 s
   TR1  PASS  record       21 of 21 items passed, 0 s
   TR1  SIGNOFF PASS vdfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The records of SO4 and ST4 left ``runs/signoff.csv`` unchanged, since the
layouts were those of SO3 and ST3. The release bars opened nothing, so no fix
was needed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - vdfe_port
     - vdfe_top
     - Limit
   * - setup slack, SS
     - +39.8 ps
     - +98.4 ps
     - 0
   * - hold slack, FF
     - +11.5 ps
     - +9.6 ps
     - 0
   * - static IR drop
     - 0.24%
     - 1.39%
     - 0.4% / 1.6%
   * - power, workload's full-load window, TT
     - 17.7 mW
     - 153.8 mW
     -
   * - die area
     - 10,268.8 um2
     - 114,810 um2
     - 10,330 / 115,000 um2
   * - mutants, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
     - 26 of 30 / 14 of 20
   * - coverage, lines / branches
     - 99.2% / 97.6%
     - 99.2% / 97.6%
     - 90%
   * - latency, throughput
     - 12 cycles, 1000 per 1000 cycles
     - same
     - 13 cycles, 1000

Time at ``-j 8`` and ``-j 10``, with other runs on the machine: SO4 took 26
minutes, ST4 72 minutes, SR1 23 minutes and TR1 43 minutes. DRC in each
run drew its default windows (36 of the partition's 120 and 238 of the top's
1,188); the further draws are in ``drc-windows.rst``. The partition's
surviving control mutant is the coefficient SRAM enable forced on outside
accesses, and the top's is port 2's configuration clock gate forced on. Both
change only power, which the bench cannot see through the pins.
