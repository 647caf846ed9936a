M1: mutants and coverage
========================

The first mutant run of the top failed before drawing any mutant: with no
mutant on, every bench run ended on its watchdog on the RTL as the mutant check
reads it, while all runs passed on the RTL. Rebuilt by the same command with
the bench of commit 99f34ea, the runs passed there too, and the next mutant run
drew its mutants. The cause of the hang with the earlier bench was not found.

.. list-table::
   :header-rows: 1

   * - Item
     - Caught
     - Bar
   * - 30 mutants over all modules
     - 27
     - 26
   * - 20 mutants in control logic
     - 18
     - 14
   * - coverage of lines and branches
     - passed, 3 of 3 items
     - 90%

Five mutants survived:

- ``port_regs.sv`` line 215, ``state == ACCESS`` with a bit inverted, in port 5
  (capture reads);
- ``capture_ctrl.sv`` line 56, the end of a capture by idle entry, in port 7;
- ``sram_capture.sv`` line 10, the capture SRAM's clock stuck at 0, in port 5;
- ``capture_ctrl.sv`` line 56, the end-of-capture compare inverted, in port 0;
- ``vdfe_port.sv`` line 88, the configuration clock gate's enable stuck on, in
  port 2.

The first four live in ports that no run captured on. Commit a6e0040 captures
on every port, to completion on six ports in the registers run and up to an
idle entry on six in the capture_idle run, with every word read back. With the
bench of commit d7cd5f0 the mutant check caught 30 of 30 and 19 of 20, and
coverage reached 99.15% of lines and 97.6% of branches.

The survivor left changes only power: the configuration clock of one port then
runs in every cycle and every function stays the same, so no bench run can see
it. Two other points are not reached: the wait of a coefficient access behind a
running set read (``port_regs.sv``, the waiting state), because a packet reaches
the port about 25 cycles after the 21-cycle set read ends, and the ``scan_mode``
branch of ``reset_sync``, which only the scan-shift check drives.
