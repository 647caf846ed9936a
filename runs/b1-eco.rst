B1: the monitor's timeout as a functional ECO of the B0 top
===========================================================

In A0 and B0 the mean-squared-error monitor waits on a pair whose port runs but
sends no valid symbols, so one such port stops it for all 32 pairs. B1 leaves
such a pair after 256 cycles without a vector added and keeps its ``MSE[i]``,
as for a quiet port (interface reference, section Top address map). The change
is ``eco/rtl.patch``, 17 lines added to ``mse_mon`` and one changed: an 8-bit
count of cycles without a take, a timeout that advances the pair, and the sum
cleared on a timeout as on a skip. A0, B0 and the 1 GHz grade keep their RTL,
scripts and tests. A0 and B0, rebuilt with the B1 flow in place, kept RS3's
digests in all twelve final DEF, netlist and SPEF files; the grade was not
rebuilt in this work.

Method
------

The ECO runs on the routed B0 top (``make eco-top-b1``). The patched RTL is
synthesized with the top's script at the B0 constraints, and
``scripts/eco_patch.py`` compares that netlist with the B0 netlist. For the
registers whose next state changes (``pair``, ``count``, ``sum_low`` and
``sum_high``, 52 bits) and the new counter ``silence`` (8 bits) it copies the
fan-in cone of each data pin, up to registers, macros and ports, which keep
their names across synthesis runs. The copy has 328 cells. The old data pins'
logic that then drives nothing, 187 cells, is removed. The ECO stage
(``flow/eco_logic.tcl``) applies the patch to the database, places each new
cell at the mean of the placed cells it connects to, legalizes with every
unchanged cell locked, repairs slew, setup and hold to B0's margins, destroys
the wires of every touched net and routes them again. The new flip-flops hang
on the clock leaf net of ``u_mse_mon.count[0]`` and are not on a scan chain.

Runs
----

F1 was the first ECO. Its early sign-off run (``--only`` without the function
and deck checks) failed one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 176 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: dsp_rst_n

The copied cone reads the reset ports, and the patch had joined the new gate
to the port net ahead of B0's input buffer. The patch script now takes an
input after its port buffer when the port drives only that buffer. F2, the
layout kept, then passed the same checks. From its log:

.. code-block:: text

   eco patch: 60 registers (8 new), 328 cells added, 187 old cells removed, 358 nets added
   eco: instances against B0: 0 moved (0.00% of 23417 placed), 431 added, 0 resized, 187 removed
   eco: 663 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   B1: 0 pins over the slew limit, worst at SS 74.4 ps at load_slew16993/A
   B1: hold at FF 7.71 ps, setup at SS 112.45 ps

``vdfe_top_b1_eco.png`` (``make pictures``, from the two final DEF files) shows
the added cells in red and the removed ones in blue. The copy sits in the
south strip by the monitor's registers; the removed cells lay along the strip
and by the east edge, where B0's repair had spread the old cones' buffers.

.. image:: vdfe_top_b1_eco.png
   :width: 360

The 431 added cells are the 328 copied cells, the 8 counter flip-flops, 93
slew buffers and 2 wire buffers; slew repair buffered the copy's nets, which
were unrouted and stretched from the start places, and no hold cell was added.
The router cleared 97 violations in three passes.

A fresh clone of commit 83b7b3c rebuilt B0 and then B1 (``make b1-sources
gds-port-b0 views-port-b0 gds-top-b1 views-top-b1``) to the same files, byte
for byte, GDS included. The final files' digests (``sha256sum``):

.. code-block:: text

   1a66b04ab66178328580c716a7b67c51afc915f270400f38fb9c373212d119b4  vdfe_top_b1/final.def
   afc0b96f376d54c83501d90ebd8c6d73a49aacf66217d8eb553f649ab18c4006  vdfe_top_b1/final.v
   a88dbcad4ab978fafcf46decb8f6128a623d1cf34242df391f3c4dfcf83ccce5  vdfe_top_b1/final.spef

Sign-off
--------

``signoff run signoff/vdfe_top_b1.toml --record`` (FS1) on F2, with the B0
partition's run of this session (SIGNOFF PASS, 30 checks) for the levels
check:

.. code-block:: text

   SIGNOFF PASS vdfe_top_b1: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       6 of 6 items passed, 188 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  rtl          6 of 6 items passed, 396 s
   PASS  mutants      2 of 2 items passed, 1230 s
   PASS  drc          3 of 3 items passed, 2188 s

The frozen check compares with the B0 top's DEF (ports, clock tree, pins, pin
order, outline) and reports 431 cells added, 187 removed, none resized or
moved and 897 nets rerouted; its clock-tree item allows the eight new sinks.
Equivalence is proved against the netlist of the patched RTL, and the rtl
check against the patched RTL. FS1's bench was the one before the step that
killed the last mutant (below). FS2, ``--release`` on the same layout with the
final bench, passed as well, its record check within 2% of FS1's figures on
all 21 items:

.. code-block:: text

   SIGNOFF PASS vdfe_top_b1: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  record       21 of 21 items passed, 0 s

The hand-off views of B1 (``make handoff-b1``, the B1 top with B0's partition
in ``build/handoff/b1/``) give FS2's slack within 0.013 ps when timed alone
(``make check-handoff-b1``, 8 items passed).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - B0 (TB4, RS3)
     - B1 (FS1)
     - Limit
   * - setup, SS, worst path
     - +104.5 ps
     - +104.3 ps
     - 0
   * - hold, FF
     - +7.3 ps
     - +7.3 ps
     - 0
   * - cell area
     - 3,257.9 um2
     - 3,280.0 um2
     -
   * - timed endpoints
     - 15,527
     - 15,544
     -
   * - power, TT workload
     - 153.58 mW
     - 153.62 mW
     -
   * - IR drop, VDD
     - 1.40%
     - 1.40%
     - 1.6%
   * - mutants, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
     - 26 / 14
   * - lines / branches covered
     - 99.2% / 97.6%
     - 99.2% / 97.6%
     - 90%

Own checks
----------

``make b1-checks`` (FC1) ran every own check of the B0 top on B1, with the B0
partition, and all passed:

.. list-table::
   :header-rows: 1
   :widths: 45 20 20 15

   * - Check
     - B0 (RS3)
     - B1 (FC1)
     - Limit
   * - flat setup / hold, SS
     - +37.6 ps
     - +37.6 / +14.5 ps
     - 0
   * - flat hold, FF
     - +4.8 ps
     - +4.7 ps, ``dec4_data[18]``
     - 0
   * - skew / insertion over both levels, SS
     - 19.8 / 382.8 ps
     - 24.3 / 387.3 ps
     - 100 / 595 ps
   * - moved instances of the top against B0
     -
     - 0 of 23,417
     - 3%
   * - hold cells over the top's cell area
     - 6.62%
     - 6.57%
     - 8%
   * - SLVT share
     - 1.56%
     - 1.56%
     - 28%
   * - latency, throughput
     - 12 cycles, 1000
     - 12 cycles, 1000
     - 13, 1000
   * - quiet over full-load power
     - 3.46%
     - 3.47%
     - 15%
   * - scan shift, reset check, frozen macros and grid
     - pass
     - pass (36 chains, 47,691 flops)
     - \-

The latest clock pin over both levels is now ``u_mse_mon.silence[1]/CLK`` at
387.3 ps, so the eight flip-flops on the leaf net of ``count[0]`` add 4.5 ps
to skew and insertion. Both stay far within their limits.

Proofs and tests
----------------

``make prove-top-b1`` proves the B1 netlist equal to the patched RTL: 1,442
points (562 outputs, 832 partition pins, 48 pins of instantiated clock gates
and reset flops), with ``scan_en`` at 0. ``make prove-top-b1-others`` cuts the
data pins of the 52 changed register bits in both the B0 and the B1 netlist
and removes what then drives nothing (187 cells in B0, exactly those the patch
removes; 404 in B1, the copy, the counter and 68 of the repair's buffers),
then proves the rest equal register by register: 14,194 points, 3,193
registers paired. Both targets were seen to fail on changed netlists
(``tools/logs/b1-proof.txt``).

The B1 testbench adds the runs ``silent_port`` and ``monitor_resets``
(``eco/README.rst``); all twelve runs pass on the B1 RTL, and on A0's RTL
``silent_port`` fails. ``make mutants-b1`` (FM2) builds the bench with each
of five mutants of the new logic, and every one is killed while the unmutated
bench passes. In FM1, ``sum_kept``, a timeout that carries the sum in
progress into the next pair, survived, because no run let a pair time out
with vectors already summed; ``silent_port`` now does.

.. code-block:: text

   mutant none: clean (runs failing without a mutant: )
   mutant bound_early: killed (failed: +test=silent_port)
   mutant take_ignored: killed (failed: +test=silent_port)
   mutant no_advance: killed (failed: +test=silent_port)
   mutant count_not_restarted: killed (failed: +test=silent_port +test=monitor_resets)
   mutant sum_kept: killed (failed: +test=silent_port)
   mutants of the B1 change: 5 of 5 killed

FM1 and FM2 built the bench once per mutant, about 7 minutes in all. The check
now runs each run in the team's simulator, which compiles and runs in one call,
and FM3 gave the same verdicts in 11 seconds. It was seen to fail on a mutant
that changes no output, the count running on while enable is 0, which the
restart that comes with every change of enable clears:

.. code-block:: text

   mutant enable_ignored: survived (failed: none)
   mutants of the B1 change: 0 of 1 killed
   mutants b1: FAIL: enable_ignored

Rehearsal from a fresh clone
----------------------------

In a fresh clone of commit 83b7b3c, with an empty ``build/`` and an empty
``HOME``, the B1 part of ``make signoff`` ran as that target runs it (run FR1,
21:31 to 23:03): the layouts above, ``signoff run --release`` on
``vdfe_port_b0`` (SIGNOFF PASS, 29 passed) and then on ``vdfe_top_b1``
(SIGNOFF PASS, 30 passed), and ``make -k b1-checks prove-top-b1
prove-top-b1-others mutants-b1 check-handoff-b1`` with status 0 and the
figures of FC1, FM3 and FS2. The lock check had no locked limits beside that
clone and was not applicable there; it passed in FS1 and FS2. This is not the
release run, which covers all seven configurations.

Failed or unchecked
-------------------

- The proof against the RTL compares outputs and partition pins with the
  registers free. A gate changed inside the copied logic left it without an
  answer (exit 2) after about nine minutes rather than with a trace, so such a
  fault fails the target but is not located. The sign-off command's equiv and
  rtl checks, register by register, passed.
- The eight counter flip-flops are not on a scan chain, so their logic is not
  reached by scan test.
- Written from the specification, the testbench found these points that the
  documents leave open: where the monitor stands after a DSP reset (every
  register takes its reset value, so pair 0, but it is not said for the
  monitor), the delay from the CRC word at the pins to the management half of
  the crossing, the cycles that skipping a quiet port's pairs takes, and a
  one-cycle fall of ``cfg_rx_ready`` at the sixth ``mgmt_clk`` edge after
  every DSP reset release, which no section describes. The last is A0
  behaviour, unchanged in B1.
- ``make signoff`` over seven configurations from a clean checkout has not
  been run for B1.
