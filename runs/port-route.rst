P2: partition to GDS
====================

The partition at ``NUM_TAPS`` = 10 was taken through the clock tree, global and
detailed routing, fill and the GDS merge (commit 7d37290, layout of 18:59 that
run SO1 signed off).

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - setup at SS, extracted wires
     - +37.6 ps, TNS 0
     - 0
   * - hold at FF, extracted wires
     - +10.3 ps
     - 0
   * - clock insertion I at SS (mean, spread)
     - 178 ps, 20 ps
     - 250 ps
   * - clock insertion I at FF
     - 105 ps
     -
   * - global routing overflow
     - 0 after repair (tightest gcell 84%)
     - 0
   * - router violations
     - 0
     - 0
   * - cells, cell area
     - 29,128, 4,315 um2
     -
   * - die
     - 141.9 x 72.4 um
     - 1:2
   * - utilization at placement / final
     - 53.3% / 55%
     - 53%

The first sign-off of electrical limits failed on ten ``scan_en`` pins at
103 ps against 100 ps. The timer gave the net no slew in the flow, because the
functional constraints hold ``scan_en`` at 0. The finish stage now repairs and
checks the ``scan_en`` nets with that case analysis lifted, and fails on the
old layout (commit 4588447).

The configuration request strobe reaches the configuration clock gate's enable
through one gate. The clock-gating check of that enable was -13 ps while the
tree builder could use the gates whose enable is taken late in the cycle; with
those barred it passes.

Hold at the end of routing (10.3 ps) is below the 12 ps that repair aimed at,
since no hold repair runs after routing. The B0 stepping raises hold
uncertainty to 10 ps, so its ECO will need hold buffers.
