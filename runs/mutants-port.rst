M2: mutant survivors of the partition
=====================================

``signoff run signoff/vdfe_port.toml --only mutants`` on commit f5c0bb7 met
both bars and left two survivors::

  survivor 22 (all): rtl/port_lane.sv:51: u_datapath.g_lane[0].u_lane.bank_count[1] stuck at 0
    in 'int'(bank_count) >= t', in the logic of u_datapath.g_lane[1].u_lane.active_bank
    (Yosys's $ge, pin A, bit 1 of 4)
  survivor 109 (control): rtl/port_regs.sv:210: 'state == ACCESS' stuck at 1, in the logic of
    u_regs.coef_enable

Survivor 22 sits in the compare of lane 1 against t = 3 alone (the mutated
netlist compares the count with 3 there). Clearing bit 1 changes that compare
only at a tap count of exactly 3, where lane 1 then drops tap 3. The cases used
tap counts 0, 1, 4, 10 and 15, so no run reached it. Case ``baud`` now has a
fourth set (set 3) with a tap count of 3, played for 120 symbols under the
8-of-9 pattern between the 4-tap and the 1-tap sets. Its tap 3 is at least 96
in magnitude on every pair, so every residual of lane 1 depends on it. With the
mutant on, the baud run fails at the first symbols of that segment::

  BENCH FAIL baud: port 0 case baud vector 323: got 00102600a0027e86, expected 00101800a0027e86

The added coefficient loads and the segment take the baud run from about
42,000 to 56,000 ``dsp_clk`` cycles, so its watchdog was raised from 60,000 to
80,000 cycles. The whole bench still runs in about 8 s of simulation.

Survivor 109 enables the coefficient SRAM for a read of the last configuration
address in every cycle in which the configuration clock runs and that address
lies in ``COEF``. Its write enable is unchanged, the shadow bank takes a word
only in the cycle after a set read, and a ``COEF`` read takes its word in the
cycle after the access, so no read data that any register uses changes. The
mutant changes only power. The bench reaches the design through its pins
alone, where this cannot be seen, so it stays a survivor. The top's run keeps the same kind of survivor in the configuration
clock gate of port 2 (``vdfe_port.sv`` line 88, the enable forced on), which
run M1 already found to change power only.

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Before
     - After
     - Bar
   * - partition, all
     - 29 of 30
     - 30 of 30
     - 26
   * - partition, control
     - 19 of 20
     - 19 of 20
     - 14
   * - top, all
     - 30 of 30
     - 30 of 30
     - 26
   * - top, control
     - 19 of 20
     - 19 of 20
     - 14

Coverage stayed at 99.15% of lines and 97.6% of branches. The bench and design
checks passed, with the workload's figures unchanged (latency 12 cycles, 1000
vectors per 1000 cycles) and its windows where they were.
