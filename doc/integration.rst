Integration notes
=================

The block is delivered as the routed ``vdfe_top`` with its eight ``vdfe_port``
partitions. ``make handoff`` collects the views of both levels and both
steppings, A0 in ``build/handoff/a0/`` and B0 in ``build/handoff/b0/``, each
with a folder per level. The figures below come from the A0 layouts of runs P2
and T2 and the flat timing of run F1 (see ``runs/``). The README gives the
sign-off state of each level.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``vdfe_top.gds``, ``vdfe_port.gds``
     - layout of each level. The top's GDS holds the partition's eight times.
       The SRAMs are the kit's abstract macros and have no layout of their own.
   * - ``vdfe_top.lef``, ``vdfe_port.lef``
     - abstracts, supply pins on M6 (partition) and M7 (top)
   * - ``*_ss.lib``, ``*_tt.lib``, ``*_ff.lib``
     - timing views, each written with one corner loaded and the parasitics of
       the final layout
   * - ``vdfe_top.v``, ``vdfe_port.v``
     - final netlists, with scan stitched and the clock trees built
   * - ``vdfe_top.spef``, ``vdfe_port.spef``
     - parasitics of the final layout, extracted as sign-off extracts them. The
       kit has one set of extraction rules, so the one file serves SS, TT and
       FF. The top's file covers its own nets only.
   * - ``*.func.sdc``, ``*.shift.sdc``
     - stand-alone constraints of the functional and scan-shift modes, which
       read with these views alone (see below)

Timing of the SRAM paths rests on the kit's typical-only SRAM views and is an
estimate at every corner.

Hand-off constraints
--------------------

The flow's constraints place every port delay at the mean clock arrival of the
layout being timed: a procedure of the sign-off tool (``at_mean_arrival``) names
the register whose clock arrives nearest the mean as the delay's reference pin.
The hand-off files are generated from them with that register's arrival written
as a number. A ``-max`` delay counts from its late arrival at SS and a ``-min``
delay from its early arrival at FF, the arrivals that the timer takes from a
reference pin on those paths.

.. list-table:: A0 reference latencies (ps)
   :header-rows: 1
   :widths: 20 20 30 30

   * - Level
     - Clock
     - ``-max``, late at SS
     - ``-min``, early at FF
   * - ``vdfe_port``
     - ``dsp_clk``
     - 192.206
     - 95.724
   * - ``vdfe_top``
     - ``dsp_clk``
     - 415.531
     - 220.565
   * - ``vdfe_top``
     - ``mgmt_clk``
     - 164.867
     - 86.562

The files therefore give setup at SS and hold at FF exactly as sign-off, and
``make check-handoff`` holds them to sign-off's slack within 2 ps (run HO1).
They are not exact at other corners. Timed at SS for hold or at FF for setup,
input paths read pessimistic and output paths optimistic by the difference in
clock latency between SS and FF, up to 162 ps at the top, so hold at SS and
setup at FF must be taken from sign-off.

In the shift mode ``scan_en`` holds the SE pin of every clock gate at 1. OpenSTA
then passes no rising edge through the gate and leaves the registers behind it
untimed, so the shift files set those SE pins to 0 by case analysis. The gates'
enables are then free and the clock passes as through an open gate.

Die and pins
------------

The top is 326.6 x 351.5 um and routes on M1 to M7, so the chip may route over
it on M8 and above. Each partition is 141.9 x 72.4 um and routes on M1 to M6.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Edge
     - Pins
   * - west
     - ``symP_valid`` and ``symP_data``, port 0 at the north, in port and bit
       order
   * - east
     - ``decP_valid`` and ``decP_data``, port 0 at the north
   * - south
     - ``cfg_*``, ``lpi_*``, ``scan_*``, with ``dsp_clk``, ``mgmt_clk``,
       ``dsp_rst_n`` and ``mgmt_rst_n`` at the middle

Port timing
-----------

The input and output delays of the specification count from the mean clock
arrival at the registers of each bus, not from the ``dsp_clk`` pin. The
canceller's and the decoder's clocks must therefore be aligned to that arrival.
The symbol and decision registers sit in the strips and are clocked together
with the partitions, so the arrival is close to T + I.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (after the ``dsp_clk`` pin)
     - SS
     - FF
   * - partition clock pins (T)
     - 185 to 189 ps
     - 128 to 131 ps
   * - T + I, and the strip registers
     - 365 to 382 ps
     - 220 to 240 ps
   * - latest register
     - 382 ps
     - 240 ps

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Bus
     - Budget
     - Against
   * - ``sym*``
     - 445 ps input
     - ``dsp_clk``, driven by ``BUFx4_ASAP7_75t_L``
   * - ``dec*``
     - 555 ps output
     - ``dsp_clk``, 10 fF load
   * - ``cfg_*``
     - 1.8 ns each way
     - ``mgmt_clk``, 5 fF load
   * - ``lpi_*``
     - 500 ps each way
     - ``dsp_clk``, 5 fF load

``dsp_rst_n`` and ``mgmt_rst_n`` are asynchronous and active low. Each is
synchronized inside the block, and either domain can be reset while the other
runs. ``mgmt_clk`` is asynchronous to ``dsp_clk``.

Power
-----

The supplies are ``VDD`` and ``VSS``. The top's M7 straps, 0.544 um wide and
10.8 um apart for each supply, cover the whole die and join each partition's M6
straps. Over a partition the top owns only M7, which runs north-south, so the
chip grid must feed every M7 strap: its M8 straps must cross the block at a
pitch of at most 20 um, with vias to each M7 strap at every crossing. The top's
IR analysis assumes exactly those feed points. Each SRAM is taken as 2 mW. The
2% static IR limit of each rail is split into 0.4% inside a partition and 1.6%
in the top.

Test
----

There are 36 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 4p to 4p + 3
belong to partition p and hold 1,391 flops each. Chains 32 to 34 hold the top's
``dsp_clk`` flops (776, 776 and 777) and chain 35 its ``mgmt_clk`` flops (850).
The scan flops have only an inverted output, so a chain with an odd number of
flops inverts: every partition chain and chain 34 do. Shift runs at 100 MHz with
``scan_en`` and ``scan_mode`` high; ``scan_mode`` also hands the reset pins
straight to the logic. The reset synchronizer flops and the SRAMs are not
scanned.
