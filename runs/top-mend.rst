K: the monitor's store and the crossing's reset view, mended in every configuration
==================================================================================

Two defects of the top's logic were present in A0, B0, the 1 GHz grade and B1.
A write to ``MSE_CTRL`` that took effect in the cycle in which a completed sum
was stored changed the window under it, so the sum was stored shifted by the
new window and marked valid. And each half of the configuration crossing acted
on a view of the other domain's reset that was two or three of its own edges
old. After a short DSP reset the management half could raise a request with a
stale view, the DSP half, already out of reset, performed it, and the answer
was RESET. At power-up with ``mgmt_clk`` starting after the DSP release, the
management half, not yet reset, could raise an arbitrary request that the DSP
half performed.

Both were mended in the RTL, and every configuration was laid out again from
it: A0 and the grade by their flows, B0 by its ECO on the new A0 databases, and
B1 by its ECO on the new B0 top. The partitions' RTL did not change, and their
layouts are byte for byte those of release 1.2.

Tests
-----

Two runs were added to the testbench from the interface reference, before the
mend (commit f7c9cbd). On the released RTL both fail, in the sign-off
command's bench and in the four-state simulator:

.. code-block:: text

   BENCH FAIL mse_restart: MSE_CTRL write 105 522 dsp cycles after the write 104 (phase 9 of 19): MSE[29] reads 800004b0, expected 80000961 or 0
   BENCH FAIL reset_write: cfg_rx_ready never rose after the power-up
   BENCH FAIL reset_write: ... writes met by a DSP reset at 1.000 ns: N of 31 cases leave a value that their answer does not allow

``reset_write`` starts ``mgmt_clk`` at 100 ns, after the DSP release, from
random flop contents (Verilator seed 760, one of the about 1 in 250 starts that
show the defect on the released RTL), then meets one-word writes of five kinds
with DSP resets of 3 to 8 cycles at 0 to 12 cycles after the CRC word, at
1.111 and 1.000 ns. Every write of the grid was answered RESET on both RTLs,
so the checks after an OK answer did not run there.

Mend
----

``mse_mon`` drops a store in the cycle of a restart. In the crossing, the DSP
half enters CLEAR after its reset, waits for ``settle_ack`` low, raises
``settling`` and waits for ``settle_ack`` high with ``req`` low before it takes
a request. The management half counts the DSP domain as down while
``dsp_in_reset`` or its synchronized ``settling`` is 1, and raises
``settle_ack`` one cycle after ``req`` is low. ``mgmt_rst_n`` is synchronized
into the DSP domain, and the DSP half takes no request while it is low. All
twelve bench runs then pass.

A probe of the reset windows, run at the nominal clocks over 18 phases
outside the repository, showed accesses refused up to two ``mgmt_clk`` cycles
later than before and ``cfg_rx_ready`` low for two cycles two to three cycles
later. One reviewer with the requirements, the plan, the RTL and the interface
reference simulated the crossing alone over 1,000 random runs at clock ratios
from 1/120 to 120 and found no performed stale request, no double access and
no deadlock. It found three faults (design review, findings X1 to X3). A
``COEF`` high-half write whose answer a DSP reset destroys is answered RESET
but keeps its SRAM word, as before the mend. With ``dsp_clk`` 5 to 17 times
slower than ``mgmt_clk``, a management reset can give the first request after
it the old answer, also as before. And the windows first written held only at
the shortest synchronizer times. The documents now state all three.

Layout
------

K1 rebuilt every layout with ``make all``. The A0 top and the B0 ECO closed.
The grade's top failed its finish check:

.. code-block:: text

   Check setup: fail, 13 end(s) miss setup on extracted wires; the worst slack is -75.7769 ps
   Startpoint: lpi_req[2] (input port clocked by dsp_clk)
   Endpoint: g_lpi[2].u_lpi_seq.state[2]$_DFFE_PP_

The path ran through 20 buffers. Its inverter of ``lpi_req`` and the gate
after it stood at x = 11 um, y = 256 um, in the west strip of row 0, while
the pins lie on the south edge. The floorplan joins each unnamed cell to the
strip of the register that it reaches in the fewest steps, over nets of at
most 32 loads. After the mend the DSP reset net that feeds the west strips'
``partition_rst`` registers had 31 loads, so the walk crossed it and the west
strip took every gate on it. Moving the idle pins west or the idle strip
under its pins (placement only) did not help (-192.7 and -380.7 ps), since
the gates still followed the reset net. K2 keeps a net that reaches registers
of two strips out of the walk. A0's floorplan came out byte for byte as
before, and the grade's top closed.

K3 is the B1 ECO on the new B0 top. It failed its finish check with one pin at
78.5 ps against B1's 75 ps limit, on a 50 um net from a copied OR gate that
the placement estimate had put under the limit. A slew margin of 15% left two
such pins, and one of 25% passed but rebuilt 135 of B0's cells. K4 extracts
the routed wires, repairs the nets over the limit and routes the 12 nets
that changed, and passed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Flow's figure at finish
     - release 1.2
     - K1
     - K2 to K4
   * - A0 top, setup at SS
     - +116.2 ps
     - +99.5 ps
     - +99.5 ps
   * - grade top, setup at SS
     - +64.9 ps
     - -75.8 ps
     - +52.2 ps
   * - B1 top, worst data slew
     - 74.4 ps (F2)
     - 78.5 ps
     - 71.2 ps
   * - B1 top against B0: moved, added, resized, removed
     - 0, 431, 0, 187 (F2)
     -
     - 1, 495, 18, 187

Sign-off and own checks
-----------------------

KS1 to KS3 ran the partitions under the release bars, and KT1 to KT3 the tops
with ``--record``, on the layouts above and the RTL of commit 13047d3, all
but KT4 with the testbench before the two new runs:

.. code-block:: text

   SIGNOFF PASS vdfe_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdfe_port_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vdfe_port_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS vdfe_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS vdfe_top_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The first record run of the B1 top failed its design, bench and every check
that reads the bench, because its patched testbench is made by ``make
b1-sources``, which had not run in that tree. KT4 ran after it, with the final
testbench:

.. code-block:: text

   SIGNOFF PASS vdfe_top_b1: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Top
     - A0
     - B0
     - grade
     - B1
   * - setup / hold, sign-off
     - +88.5 / +4.9 ps
     - +86.9 / +7.1 ps
     - +40.4 / +7.7 ps
     - +86.7 / +7.1 ps
   * - before the mend (RS4, FS1)
     - +104.5 / +5.5 ps
     - +104.5 / +7.3 ps
     - +47.5 / +6.1 ps
     - +104.3 / +7.3 ps
   * - flat setup / hold (KC1)
     - +37.6 / +5.5 ps
     - +37.6 / +7.2 ps
     - +14.4 / +4.7 ps
     - +37.6 / +7.2 ps
   * - skew / insertion at SS (KC1)
     - 28.4 / 390.8 ps
     - 28.4 / 390.8 ps
     - 23.6 / 409.6 ps
     - 32.6 / 395.0 ps
   * - top's hold cells over cell area (KC1)
     - 3.52%
     - 5.38%
     - 2.75%
     - 5.51%
   * - idle power at SS, TT beside it (IS2)
     - 7.44%, 3.49% TT
     - 7.46%
     - 7.44%
     - see RS5
   * - static IR drop, top
     - 1.39%
     - 1.40%
     - 1.56%
     - 1.40%

KC1 ran the own checks that need no sign-off output on the new layouts: flat
timing of all four, the B0 and B1 proofs (B1 against its RTL 1,450 points, the
rest of B1 against B0 14,238 points), moved-instance counts (B1: 1 of 23,506),
the frozen checks, hold cells and the floorplan checks, all passed. The top's
flat setup is set by the partitions' paths and is unchanged. The release run
RS5 repeats all of this from a clean checkout with the final testbench.

Not checked
-----------

The B1 ECO's hold repair added 60 of its 75 hold buffers in the west and east
strips, away from the change (``vdfe_top_b1_eco.png``); the ends that it
repaired there were not traced. The B1 top's idle power and the full own checks with the final testbench are
left to RS5. The power-up case of ``reset_write`` rests on one seed, and no
random start gave a phantom request that a register shows, so its register
check is weak evidence alone. The crossing's metastability was modelled only
as one more edge in every synchronizer.
