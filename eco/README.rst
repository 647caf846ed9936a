ECO patches
===========

The released RTL, testbench and constraints stay as they are, so that make
rebuilds every released database from them. A stepping's changes are patches
in this folder, which make applies to copies under ``build/``.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - File
     - Stepping
     - Change
   * - ``constraints.patch``
     - B0
     - 10 ps of hold uncertainty and a 75 ps data transition limit, applied to
       a copy of ``constraints/`` in ``build/b0/constraints``
   * - ``rtl.patch``
     - B1
     - the monitor's timeout on a silent pair, applied to a copy of ``rtl/`` in
       ``build/b1/rtl``
   * - ``tb.patch``
     - B1
     - two runs of the top-level testbench for the timeout and for the
       monitor through resets, applied to a copy of ``tb/`` in
       ``build/b1/tb``
   * - ``mutants.txt``
     - B1
     - mutants of the timeout logic, each of which a run of the B1 testbench
       must fail (``make mutants-b1``)

B1 testbench runs
-----------------

The B1 testbench is the released one with two more runs. A design file takes
at most twelve runs, so the B1 design file leaves out ``headroom`` and
``reorder`` of the released runs. Both play feedback-set cases on one port and
read no monitor result, and the B1 change touches the monitor alone. The A0
and B0 design files still run them on the same partition RTL and netlist.

The two B1 runs compare every ``MSE[i]`` exactly with a model of the
monitor's documented timing: a vector is added three cycles after it leaves
the top if the monitor is on its pair in both cycles, the next pair starts in
the cycle after the last vector added, and a pair is left after 256 cycles
without one. Their residuals follow the cycle in which each vector leaves,
within 63 LSB, so that windows taken at different cycles give different sums,
and before each check the run confirms that the other outcome would read
differently.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - ``silent_port``
     - A round with every port sending, then port 3 running without symbols:
       pairs 12 to 15 keep their results and the other 28 get new ones. With
       only port 0 sending and the monitor restarted while it is silent,
       sixteen vectors fill pair 0 and the first vector of pair 1 leaves in
       its 253rd cycle on the pair, which keeps the monitor on it
       (``MSE[1]`` = 0x8000047D). After another restart the first vector
       leaves in the 254th cycle: ``MSE[1]`` keeps its value and pair 2
       takes the vectors from the cycle after the timeout. After a third
       restart port 0 falls silent with eight vectors added to pair 1 and
       sends again from the 254th cycle after the last of them. The timeout
       drops the partial sum, so ``MSE[1]`` keeps 0x8000047D, pair 2 reads
       the window that starts in the cycle after the timeout (0x80000544)
       and pair 3 the window after it (0x80000510). A sum carried into
       pair 2 would read differently. Last, three
       ``MSE_CTRL`` writes take effect in the cycle of pair 18's timeout,
       one cycle before it and one after it; each restarts the monitor at
       pair 0 with the new window, and pairs 18 and 19 keep their results.
       Port 0 sends in every cycle on a rising ramp there, so ``MSE[0]``
       gives the cycle of each restart, and the run fails unless one write
       lands exactly on the timeout.
   * - ``monitor_resets``
     - Traffic on every port with the monitor running at W = 5. A management
       reset in mid-round, with a read offered from the first cycle after the
       release, which must answer once, OK, with 0x105, while the round
       completes as the model gives it. A DSP reset in mid-traffic with a read
       whose CRC word is offered at the sixth ``mgmt_clk`` edge after the
       release, which must answer OK with 0x108, and every ``MSE[i]`` reads 0.
       Results then follow at the reset window of 256 and in an exact round at
       16. A second DSP reset, with a read whose CRC word is taken at the
       first ``mgmt_clk`` edge after the release, must answer RESET exactly
       once.
