S1: partition size and NUM_TAPS
===============================

The partition was synthesized at the slow corner with the team's synthesis
script at every even tap count, and placed through detailed placement, with the
RTL of commit 56db42f. ``NUM_TAPS`` is set once to the value whose synthesized
partition lies nearest the 26,000-cell estimate of the requirements.

.. list-table::
   :header-rows: 1

   * - NUM_TAPS
     - synthesized cells
     - placed cells
   * - 4
     - 16,344
     - 19,862
   * - 6
     - 17,839
     - 22,767
   * - 8
     - 19,270
     - 25,179
   * - 10
     - 20,680
     - 27,800

Every size lies below the estimate, so ``NUM_TAPS`` is 10 (commit c3095c4). The
placed counts include the repair buffers and the taps; by that measure 8 would
be nearer, but the rule counts the first synthesis. The datapath alone
(``port_datapath``) holds 16,716 cells at 10 taps, and the set controller with
its 1,284-bit shadow bank about 2,700.

The two loops of the lane held their slack at every size, because the tap count
only widens the partial sum ahead of the closing stage. The netlist estimate at
10 taps gave the tap-2 loop 276 ps, the cross loop 272 ps and the select loop
264 ps of slack, with 153 ps of uncertainty in place of 33 to leave room for
wires, scan flops and the derate. The taps-3-and-up stage, which is no loop, was
the tightest at 172 ps.

The sign-off size check of the partition later read 19,837 synthesized cells
against the 52,000 that its limits plan (run SO1).
