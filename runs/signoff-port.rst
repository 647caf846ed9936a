Sign-off of the partition
=========================

SO3: signed off with the 3-tap baud set
---------------------------------------

The same command at commit 5cd765b, whose bench plays a feedback set with a
tap count of 3 in the baud case (run M2), ended in SIGNOFF PASS again: 27
checks passed and seven were not applicable, in 16 minutes on eight threads.
Every figure of SO2 below stood, and the mutants rose to 30 of 30 in the draw
of all mutants and stayed at 19 of 20 in the control draw, with survivor 109
(the coefficient SRAM enable forced on) left. The partition's rows of
``runs/signoff.csv`` are this run's.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 873 s
           note: survivor 109 (control): rtl/port_regs.sv:210: 'state == ACCESS' stuck at 1, in the logic of u_regs.coef_enable
   SIGNOFF PASS vdfe_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

SO2: signed off
---------------

``signoff run signoff/vdfe_port.toml -j 8 --record`` at commit f5c0bb7, on the
partition rebuilt from committed sources by ``make gds-port views-port`` (RTL
of commit a58d897). The rebuilt layout is the layout of run P2 to the
picosecond. The run ended in SIGNOFF PASS: 27 checks passed and seven were not
applicable. It took 16 minutes on eight threads.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 128 s
   PASS  rtl          7 of 7 items passed, 804 s
           note: not a full proof: 101 of 17127 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 838 s
           note: the deck ran on 36 of the die's 120 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 914 s
   PASS  ir           2 of 2 items passed, 946 s
   SIGNOFF PASS vdfe_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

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
   * - clock skew at the port registers, SS
     - 6.1 ps (mean arrival 176.7 ps)
     - 55.6 ps
   * - clock-pin slew at TT
     - 30.1 ps
     - 60 ps
   * - data slew, worst at SS
     - 71.1 ps
     - 100 ps
   * - static IR drop, VDD / VSS
     - 0.23% / 0.24%
     - 0.4%
   * - power in the workload's full-load window, TT
     - 17.7 mW
     -
   * - routing violations, shorts, opens
     - 0, 0, 0
     - 0
   * - coverage of lines / branches
     - 99.2% / 97.6%
     - 90%
   * - mutants, all / control
     - 96.7% / 95.0%
     - 85% / 70%
   * - registers proved equal to the RTL
     - 5,525 of 5,626, the rest by 64 random runs of 20,000 cycles
     -

Two mutants survived, the same two as in SO1: bit 1 of the set's tap count
stuck at 0 in lane 1's active-tap decode, and the coefficient SRAM enable
forced on outside accesses. Run M2 answered the first with a better test. DRC ran on 36 of the die's 120 windows, as the command
draws them. Paths that touch the SRAMs are estimates, because the SRAMs'
timing views are typical only.

SO1: first whole run
--------------------

``signoff run signoff/vdfe_port.toml`` on the layout of run P2 (commit 7d37290,
RTL of commit a58d897) and the bench of commit d7cd5f0. 26 checks passed and
two failed. The figures above were the same.

- ``rtl``: 2,047 of 5,412 registers' next states were reported as differing
  from the RTL, every one of them in ``u_datapath``. The layout was built from
  the current RTL, and the equivalence proof of the stitched netlist against
  the RTL passed, so the cause lies in pairing registers by name. The datapath's
  register arrays have ranges that do not start at 0 (history, taps, candidate
  carries, sample, fresh and decision lines), and the RTL reading and synthesis
  number their bits differently. The datapath's registers are now listed under
  ``[[retimed]]`` in the partition's sign-off configuration, so that the check
  pairs them by equivalence, and ``rtl`` passed in SO2.
- ``record``: ``runs/signoff.csv`` held no row yet. SO2 was run with
  ``--record``.
