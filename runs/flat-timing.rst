F1: flat timing across both levels
==================================

``make flat`` times the top's final netlist with the eight partitions linked
flat, each copy with the partition's parasitics, at SS and at FF with the top's
functional constraints (layouts of run P2 and T2). Both corners passed, 38 of
38 items each.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - FF
     - Limit
   * - setup, all paths
     - 37.6
     - 353.4
     - 0
   * - hold, all paths
     - 13.9
     - 9.8
     - 0
   * - setup / hold into partition inputs
     - 296.0 / 101.6
     - 655.2 / 39.2
     - 0
   * - setup / hold out of partition outputs
     - 371.9 / 60.2
     - 678.1 / 41.7
     - 0
   * - skew over all dsp_clk registers of both levels
     - 29.1
     - 19.3
     - 100
   * - insertion delay
     - 382.2
     - 239.6
     - 595
   * - T, partition clock pin
     - 184.7 to 189.4
     - 127.8 to 131.4
     - 250
   * - I, inside the partition
     - 177.4 to 178.4
     - 106.1 to 106.5
     - 250
   * - worst exchanging top register off T + I
     - 19.4
     - 16.1
     - 50

Skew and insertion count the 46,843 registers of ``dsp_clk``, gated ones
included, and leave out the 16 SRAM clock pins, which are shown apart (skew with
them 29.1 ps at SS and 21.5 ps at FF). Clock arrival is taken midway between the
early and late arrival, so the 5% derate, which the slack carries, does not
widen the skew. T is the arrival at the first cell inside each partition,
because the partition pin has no timing node.

The check was seen to fail with one trunk buffer of the top removed (11,132
registers unclocked, 33 items failed) and with a net deleted from one level's
parasitics. The TT corner, the shift mode and the skew of ``mgmt_clk`` were not
judged. Standalone ``sta`` crashed on this design after six to eight minutes in
the search across the partition boundary, so the check runs in the router's
timer (see ``tools/README.rst``).
