SC1: the project's own checks on the final layouts
===================================================

The checks that the sign-off command does not make were run on both levels
rebuilt from commit f5c0bb7, whose layouts equal those of runs P2 and T2. The
idle power check read the netlists and typical parasitics that sign-off runs
SO2 and ST2 wrote. Every check passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - scan shift through every chain
     - ``make scan-shift-port scan-shift-top``
     - partition 4 chains, 5,564 flops; top 36 chains (four in each
       partition and four of its own), 47,691 flops; every pattern came out
       of every chain
   * - no unknown control output after reset
     - ``make xcheck-port xcheck-top``
     - partition 6 of 6 items, top 20 of 20
   * - flat timing across both levels, SS and FF
     - ``make flat``
     - 38 of 38 items at each corner, with the figures of run F1 unchanged
   * - floorplan and scan settings
     - ``make check-floorplan``
     - both levels pass, channels 9.72 to 10.15 um, chains balanced
   * - SLVT share
     - ``make slvt-share``
     - 4,377 of 257,899 cells (1.70%), limit 28%
   * - idle power, all ports quiet against full load
     - ``make idle-power``
     - 4.12 mW against 119.98 mW of standard-cell power (3.44%), limit 15%
   * - IR feed points against the grid
     - ``make check-power-sources``
     - the regenerated feed points match the grid

.. code-block:: text

   full  window 30215 to 30660 ns: standard cells 119.9753 mW
   quiet window 32197 to 32642 ns: standard cells 4.1230 mW
   idle power: 3.44% of full load against at most 15%: PASS

The idle power figure replaces the earlier estimate of 2.21%, which came from
the placed top without its parasitics or clock tree. It is typical-corner
power of the standard cells alone, from the workload run of the bench on the
routed netlists of both levels without cell delays, so glitch power is left
out. The simulation and the power analysis took 28 minutes.

The feed-point check failed once on the feed points committed before commit
e9a532a, which covered 28 of the 30 M7 straps of each supply and 16 of the 18
rows. That stale file is what made run ST1 fail its IR drop check.
