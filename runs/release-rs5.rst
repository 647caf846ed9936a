RS5: release 1.3, make signoff from a clean checkout
====================================================

``make signoff`` ran once in a fresh clone of commit 3a615da, beside the
locked copies of the limits, with ``build/`` an empty link to a folder under
``/var/cache``:

.. code-block:: text

   git clone <repository> rs5 && ln -s <empty folder> rs5/build && cd rs5
   make THREADS=14 signoff

Commit 3a615da holds the mend of the monitor's store and of the crossing's
reset view (``top-mend.rst``), the idle power check at SS
(``idle-power-ss.rst``) and the record runs KT1 to KT4 in ``signoff.csv``. The
make ran ``check-pending`` (no pending row), built every level of A0, B0, the
grade and B1 from the RTL to GDS with their views, ran the sign-off command
with the release bars on the seven configurations one after another at
``-j 14``, and then every own check of A0, B0, the grade and B1. It started at
12:33:21 and ended at 14:43:57 with status 0, 2 hours 10 minutes 36 seconds in all.

A first start of the same run in a clone outside the project's parent folder
was stopped after its first configuration: the lock check had nothing to
compare there and was not applicable. RS5 was then started again beside the
locked copies, where the lock check passed in every run.

Layouts
-------

All 21 final DEF, netlist and SPEF files equal those of the record runs KT1
to KT4 and of the runs K1 to K4 byte for byte. The partitions' files are
those of release 1.2 (RS4), whose digests ``release-rs3.rst`` and
``release-rs4.rst`` give.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS vdfe_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vdfe_port_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vdfe_top_b0: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS vdfe_port_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdfe_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vdfe_top_b1: 31 passed; not applicable: antenna, rebuilt, faults

All seven are under the release bars, with the twelve testbench runs. The lock
check passed in each run, and each record check passed against
``signoff.csv`` (20 or 21 figures). Lines and branches covered are 99.2% and
97.6% at the partitions and 99.0% and 98.2% at the tops (99.1% and 98.2% in
B1), and the mutant check caught 30 of 30 and 19 of 20 in every run.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Check
     - A0
     - B0
     - grade
     - B1
   * - flat setup / hold
     - +37.6 / +5.5 ps
     - +37.6 / +7.2 ps
     - +14.4 / +4.7 ps
     - +37.6 / +7.2 ps
   * - idle power at SS (TT beside it)
     - 7.44% (3.49%)
     - 7.46% (3.47%)
     - 7.44% (3.43%)
     - 7.48% (3.49%)
   * - SLVT share
     - 1.65%
     - 1.62%
     - 5.79%
     - 1.62%
   * - latency
     - 12 cycles
     - 12 cycles
     - 12 cycles
     - 12 cycles
   * - hand-off timing against sign-off, worst difference
     - 0.05 ps (partition), 0.03 ps (top)
     - 0.03 ps, 0.008 ps
     - 0.05 ps, 0.004 ps
     - 0.022 ps (top)
   * - scan shift, reset check, floorplan, hold cells, frozen, moved
     - pass
     - pass
     - pass
     - pass

The B0 proofs gave 22,520 points (partition) and 14,238 (top). B1's netlist
equals the patched RTL over 1,450 points, and the rest of B1's top equals B0's
over 14,238. The mutant check of the B1 change killed 5 of 5.
