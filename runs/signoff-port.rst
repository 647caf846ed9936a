SO1: first whole sign-off of the partition
==========================================

``signoff run signoff/vdfe_port.toml`` on the partition layout of run P2 (built
at commit 7d37290 with the RTL of 17:19) and the bench of commit d7cd5f0. 26
checks passed, two failed, six were not applicable. The run took 28 minutes on
six threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - setup at SS / TT / FF (func)
     - +39.8 / +113.7 / +152.8 ps
     - 0
   * - hold at FF / TT / SS (func)
     - +11.5 / +17.8 / +28.2 ps
     - 0
   * - clock latency, skew at the registers
     - 176.7 ps, 9.6 ps
     -
   * - clock-pin slew at TT
     - 30.1 ps
     - 60 ps
   * - static IR drop
     - 0.24% (1.7 mV)
     - 0.4%
   * - power in the workload's full-load window
     - 17.7 mW, 4.26 mW of it in the SRAMs
     -
   * - router violations / DRC markers beyond a stock block's
     - 0 / 0
     - 0
   * - coverage of lines / branches
     - 99.2% / 97.6%
     - 90%
   * - mutants, all / control
     - 96.7% / 95.0%
     - 85% / 70%

The two failures:

- ``rtl``: 2,047 of 5,412 registers' next states differed from the RTL. The
  layout was synthesized at 17:19, before the last datapath commits (thermometer
  history validity and the two-valid operand select), so the netlist matched an
  older RTL; ``equiv`` between the final and the synthesized netlist passed. The
  cure is a rebuild from the current RTL, which run SO2 signs off.
- ``record``: ``runs/signoff.csv`` held no row yet; the next whole run records
  one.

Two mutants survived: a bit of the set-bank count stuck at 0 in lane 1's bank
select, and the coefficient SRAM enable forced on during an access. DRC ran on
36 of the die's 120 windows. Paths that touch the SRAMs are estimates, because
their timing views are typical only.
