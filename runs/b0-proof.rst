EQ1: equivalence of the B0 netlists with A0
===========================================

Each B0 final netlist (the layouts of run E1) was proved equal to the frozen
A0 final netlist of its level (the layouts of runs P2 and T2) by the
equivalence checker, at commit 77c23db:

.. code-block:: text

   make prove-port-b0 prove-top-b0 THREADS=4

The checker pairs every register of the B0 netlist with the A0 register of the
same name and proves each pair equal from the same start state, pin by pin. No
input is held. The scan chains, the scan enable tree and the scan outputs are
therefore proved together with the function, which is stronger than holding
``scan_en`` at 0 as the placed-netlist proof against the RTL does. The ECO
added buffers, some of them on scan inputs, and resized cells, among them the
top's hold buffers changed to delay cells. None of these changes the function
of a register input, so the proof closes without the constant. The two SRAMs of
the partition and the eight partitions at the top are boxes, compared at their
pins. Fill, decap and tap cells have no pins and are left out of the copies
that the checker reads.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Level
     - Outputs
     - Register and clock-gate inputs
     - Box pins
     - Compare points proved
     - Registers paired
     - Time (checker / target)
   * - vdfe_port
     - 106
     - 22,265
     - 149
     - 22,520 of 22,520
     - 5,567
     - 2.9 s / 7.6 s
   * - vdfe_top
     - 598
     - 12,764
     - 832
     - 14,194 of 14,194
     - 3,193
     - 2.1 s / 12.9 s

Both levels were proved equivalent with no point open or skipped. The target
time includes the content check of the layout stages ahead of the netlists and
the copies. The checker used under 300 MB on four threads, and its time varied
by about a second between runs on the shared machine. The output counts include
the scan outputs (4 in the partition, 36 at the top). The registers are the
flip-flops and the clock gates (5,564 and 3 in the partition, 3,185 and 8 at
the top). The checker's summary lines are kept in ``tools/logs/b0-proof.txt``.

Failing cases
-------------

Three changed copies of the B0 netlists were run through the same targets, with
the folder and the netlist given as make variables, for example:

.. code-block:: text

   make prove-port-b0 THREADS=4 PORT_B0_PROOF=build/vdfe_port_b0/proof/bad/pins \
     PORT_B0_PROOF_NETLIST=build/vdfe_port_b0/proof/bad/pins.v

Each target failed, and the checker named the registers whose inputs differ.
The ``sed`` commands that made the copies are listed with the log excerpt.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Change
     - Result
     - Points reported
   * - partition, pins A1 and B of ``_28841_`` (AO21x1) swapped
     - not equal
     - ``g_lane[2].u_lane.residual[5]`` data, suspect ``_28841_``
   * - partition, scan inputs of ``g_lane[1].u_lane.residual[3]`` and
       ``residual[4]`` swapped
     - not equal
     - both registers' data
   * - top, an INVx1 inserted before the data pin of
       ``u_dec_retime.g_port[5].data[20]``
     - not equal
     - that register's data, suspect the inserted inverter

The scan-input swap was also run by hand with ``scan_en`` held at 0, and the
checker then found the two netlists equal. A proof under that constant would
have passed a broken scan chain, which is why the targets hold nothing.

Not covered
-----------

The proof says nothing about timing, and its guard against pulses on clocks and
resets is best effort. Clock-domain crossings are left to sign-off. The insides
of the boxes are outside the proof. The partition is proved at its own level,
and the SRAMs are the kit's macros. The top reads the B0 partition's slow
timing view to know the box's pins, and that view has the same pins and
directions as the A0 view.
