Runs
====

Each row is a run that decided something. Slack is in ps, setup at SS and hold
at FF, from the flow's own timing on the parasitics of that stage unless the
row names the sign-off command. Area is standard-cell area without fill, taps
counted, SRAMs apart. A dash means the stage did not report that figure. Every
whole sign-off run without the release bars was made with ``--record`` but the
B0 top's runs inside ``make signoff`` of RS2 and GP1, and ``signoff.csv`` holds
the figures of the last recorded run of each configuration. GS2, GT2, GP1 and
GT2S ran on the tree that was then committed as 34d270c.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 8 8 8 8 8 12 12

   * - Run
     - Level, commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - vdfe_port, 56db42f
     - synthesis at NUM_TAPS 4 to 10
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `sizing.rst`_
   * - P1
     - vdfe_port, 56db42f
     - detailed placement
     - +56.8
     - 0
     - \-
     - \-
     - \-
     - 57.9% util.
     - `port-placement.rst`_
   * - P2
     - vdfe_port, 7d37290
     - GDS
     - +37.6
     - 0
     - +10.3
     - 0
     - 0
     - 4,315
     - `port-route.rst`_
   * - T1
     - vdfe_top, c1e2a27
     - clock tree, not converging
     - about -2,000
     - \-
     - \-
     - 30% of die
     - \-
     - \-
     - `top-route.rst`_
   * - T2
     - vdfe_top, 0e0598f
     - GDS
     - +108.0
     - 0
     - +9.8
     - 0
     - 0
     - 3,400
     - `top-route.rst`_
   * - F1
     - both, 0e0598f
     - flat timing, SS and FF
     - +37.6
     - 0
     - +9.8
     - \-
     - \-
     - \-
     - `flat-timing.rst`_
   * - M1
     - vdfe_top, 99f34ea
     - mutants and coverage
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `mutants.rst`_
   * - M2
     - both, f5c0bb7
     - mutants of both levels
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `mutants-port.rst`_
   * - SO1
     - vdfe_port, 7d37290 layout
     - whole sign-off
     - see record
     - \-
     - \-
     - \-
     - \-
     - \-
     - `signoff-port.rst`_
   * - SO2
     - vdfe_port, f5c0bb7
     - whole sign-off, SIGNOFF PASS
     - +39.8
     - 0
     - +11.5
     - 0
     - 0
     - 4,315
     - `signoff-port.rst`_
   * - ST1
     - vdfe_top, f5c0bb7
     - whole sign-off, IR drop failed
     - +98.4
     - 0
     - +9.6
     - 0
     - 0
     - 3,418
     - `signoff-top.rst`_
   * - IR1
     - vdfe_top, e9a532a
     - IR drop alone
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `signoff-top.rst`_
   * - ST2
     - vdfe_top, e9a532a
     - whole sign-off, SIGNOFF PASS
     - +98.4
     - 0
     - +9.6
     - 0
     - 0
     - 3,418
     - `signoff-top.rst`_
   * - SO3
     - vdfe_port, 5cd765b
     - whole sign-off, SIGNOFF PASS
     - +39.8
     - 0
     - +11.5
     - 0
     - 0
     - 4,315
     - `signoff-port.rst`_
   * - ST3
     - vdfe_top, 4789b22
     - whole sign-off, SIGNOFF PASS
     - +98.4
     - 0
     - +9.6
     - 0
     - 0
     - 3,418
     - `signoff-top.rst`_
   * - SC1
     - both, f5c0bb7
     - own checks
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `own-checks.rst`_
   * - B1
     - both, A0 layouts of P2 and T2
     - slack and electrical under the B0 limits, B0 own checks
     - +37.6
     - 0
     - +4.6
     - \-
     - \-
     - \-
     - `b0-margins.rst`_
   * - HO1
     - both, A0 layouts of P2 and T2
     - hand-off views timed alone, SS and FF
     - +39.8
     - 0
     - +9.6
     - \-
     - \-
     - \-
     - `handoff.rst`_
   * - EQ1
     - both, 77c23db, B0 layouts of E1
     - equivalence of the B0 and A0 final netlists
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `b0-proof.rst`_
   * - E1
     - both, 77c23db
     - B0 ECO to GDS and views
     - +36.8 / +103.4
     - 0
     - +9.1 / +4.8
     - \-
     - 0
     - 4,356 / 3,308
     - `b0-eco.rst`_
   * - SO4
     - vdfe_port, 21e8f72
     - sign-off, record, clean rebuild
     - +39.8
     - 0
     - +11.5
     - \-
     - 0
     - 4,316
     - `release-a0.rst`_
   * - ST4
     - vdfe_top, 21e8f72
     - sign-off, record, clean rebuild
     - +98.4
     - 0
     - +9.6
     - \-
     - 0
     - 3,418
     - `release-a0.rst`_
   * - SR1
     - vdfe_port, 21e8f72
     - sign-off, release bars
     - +39.8
     - 0
     - +11.5
     - \-
     - 0
     - 4,316
     - `release-a0.rst`_
   * - TR1
     - vdfe_top, 21e8f72
     - sign-off, release bars
     - +98.4
     - 0
     - +9.6
     - \-
     - 0
     - 3,418
     - `release-a0.rst`_
   * - SB1
     - vdfe_port_b0, 77c23db
     - sign-off, record
     - +39.8
     - 0
     - +8.2
     - \-
     - 0
     - 4,356
     - `signoff-b0.rst`_
   * - TB1
     - vdfe_top_b0, 77c23db
     - sign-off, record, OPEN
     - +98.4
     - 0
     - +4.5
     - \-
     - 0
     - 3,308
     - `signoff-b0.rst`_
   * - SBR1
     - vdfe_port_b0, 77c23db
     - sign-off, release bars
     - +39.8
     - 0
     - +8.2
     - \-
     - 0
     - 4,356
     - `signoff-b0.rst`_
   * - TBR1
     - vdfe_top_b0, 77c23db
     - sign-off, release bars, FAIL
     - +98.4
     - 0
     - +4.5
     - \-
     - 0
     - 3,308
     - `signoff-b0.rst`_
   * - HO2
     - both, 77c23db, B0 layouts of E1
     - hand-off views timed alone, SS and FF
     - +39.8
     - 0
     - +4.5
     - \-
     - \-
     - \-
     - `handoff.rst`_
   * - BC1
     - both, 77c23db
     - own checks of B0
     - +37.6
     - 0
     - +4.8
     - \-
     - \-
     - \-
     - `signoff-b0.rst`_
   * - BL1
     - both, 77c23db
     - latency and idle power, B0 netlists
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `signoff-b0.rst`_
   * - D1
     - vdfe_port, 21e8f72
     - DRC on seeds 1 to 12
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - `drc-windows.rst`_
   * - E2
     - vdfe_top_b0, 098e64c
     - B0 ECO of the top under the corrected limits
     - +103.4
     - 0
     - +4.8
     - \-
     - 0
     - 3,308
     - `b0-limits.rst`_
   * - TB2
     - vdfe_top_b0, 098e64c
     - sign-off, record, FAIL (partition GDS restamped)
     - +98.4
     - 0
     - +4.6
     - \-
     - 0
     - 3,308
     - `b0-limits.rst`_
   * - SB2
     - vdfe_port_b0, 889fd77
     - sign-off, record
     - +39.8
     - 0
     - +8.2
     - \-
     - 0
     - 4,356
     - `b0-limits.rst`_
   * - TB3
     - vdfe_top_b0, 889fd77
     - sign-off, record, OPEN (tool row)
     - +98.4
     - 0
     - +4.6
     - \-
     - 0
     - 3,308
     - `b0-limits.rst`_
   * - SL1
     - vdfe_top_b0, 889fd77
     - own transition check on TB3
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `b0-limits.rst`_
   * - RS1
     - all four, 2fd6700
     - make signoff from a clean checkout: release bars, own checks
     - +39.8 / +98.4
     - 0
     - +8.2 / +4.6
     - \-
     - 0
     - \-
     - `release-rs1.rst`_
   * - RS2
     - all four, e121345
     - release 1.0: make signoff from a clean checkout, release bars on three, whole run on the B0 top, own checks
     - +39.8 / +98.4
     - 0
     - +8.2 / +4.6
     - \-
     - 0
     - \-
     - `release-rs2.rst`_
   * - DG1
     - vdfe_top, e121345
     - RS2's layout read: hold paths by class and trunk slews, the sign-off command's timer
     - +98.4
     - 0
     - +9.6
     - \-
     - \-
     - 3,418
     - `top-recovery.rst`_
   * - CT1 to CT5
     - vdfe_top, e121345 (CT1, CT2); 0b7a98b less its partition hold uncertainty (CT3 to CT5)
     - clock tree and global routes: hold repair and trunk variants
     - +77.4 (CT5)
     - 0
     - +9.4 (CT5)
     - \-
     - \-
     - 3,144 (CT5)
     - `top-recovery.rst`_
   * - T3
     - vdfe_top, 0b7a98b less the partition hold uncertainty
     - GDS, sign-off slack, clocks and electrical: hold FAIL at one end
     - +105.3
     - 0
     - -0.5
     - 0
     - 0
     - 3,143
     - `top-recovery.rst`_
   * - T4
     - vdfe_top, 0b7a98b
     - GDS, sign-off slack, clocks and electrical: PASS
     - +104.5
     - 0
     - +5.5
     - 0
     - 0
     - 3,144
     - `top-recovery.rst`_
   * - E3
     - vdfe_top_b0, d24b4ad
     - B0 ECO of the recovered top, no change of hold cells to HB1xp67
     - +112.6
     - 0
     - +7.7
     - \-
     - 0
     - 3,258
     - `top-recovery.rst`_
   * - ST5
     - vdfe_top, fe38959
     - sign-off, record, PASS
     - +104.5
     - 0
     - +5.5
     - \-
     - 0
     - 3,144
     - `top-recovery.rst`_
   * - TB4
     - vdfe_top_b0, fe38959
     - sign-off, record, PASS
     - +104.5
     - 0
     - +7.3
     - \-
     - 0
     - 3,258
     - `top-recovery.rst`_
   * - RS3
     - all four, f1ee039
     - release 1.1: make signoff from a clean checkout, release bars on all four, own checks
     - +39.8 / +104.5
     - 0
     - +8.2 / +5.5
     - \-
     - 0
     - \-
     - `release-rs3.rst`_
   * - DG2
     - vdfe_port and vdfe_top, f1ee039
     - release 1.1 timed at 1.000 ns (study on RS3's sign-off files)
     - -65.4 / -6.5
     - -4,844 / -6.5
     - +11.5 / +5.5
     - \-
     - \-
     - \-
     - `grade-1ghz.rst`_
   * - GS1
     - vdfe_port_1ghz, before 34d270c, without the LVT synthesis
     - GDS, synthesis with LVT and SLVT, 19.0% SLVT
     - +10.0
     - 0
     - +10.8
     - \-
     - 0
     - \-
     - `grade-1ghz.rst`_
   * - GS2
     - vdfe_port_1ghz, 34d270c
     - GDS, LVT synthesis and SLVT by repair, 5.8% SLVT
     - +8.0
     - 0
     - +9.1
     - \-
     - 0
     - 4,284
     - `grade-1ghz.rst`_
   * - GT1
     - vdfe_top_1ghz, before 34d270c, without the trunk window
     - clock tree, stopped at T = 351 ps
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `grade-1ghz.rst`_
   * - GT2
     - vdfe_top_1ghz, 34d270c
     - GDS
     - +64.9
     - 0
     - +12.3
     - \-
     - 0
     - 3,126
     - `grade-1ghz.rst`_
   * - G1E
     - vdfe_top_1ghz, 34d270c
     - IR estimate from placed power, 1.55%
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `grade-1ghz.rst`_
   * - GP1
     - vdfe_port_1ghz, 34d270c
     - sign-off without the record, FAIL on the record check alone
     - +12.0
     - 0
     - +8.0
     - \-
     - 0
     - 4,284
     - `grade-1ghz.rst`_
   * - GT2S
     - vdfe_top_1ghz, 34d270c
     - sign-off, record, FAIL on the levels check alone (GP1 then the partition's run)
     - +47.5
     - 0
     - +6.1
     - \-
     - 0
     - 3,126
     - `grade-1ghz.rst`_
   * - GP2
     - vdfe_port_1ghz, tree of 8cf9f83
     - sign-off, record, PASS
     - +12.0
     - 0
     - +8.0
     - \-
     - 0
     - 4,284
     - `grade-1ghz.rst`_
   * - GR1
     - vdfe_port_1ghz, GS2's routed database
     - trial of power recovery, same footprints, not adopted: SLVT 1,601 to 1,307
     - +0.9
     - 0
     - +10.8
     - \-
     - \-
     - \-
     - `grade-1ghz.rst`_
   * - GC1
     - both grade levels, 34d270c, 823eb6e and 443b012
     - own checks of the grade (make grade-checks)
     - +14.4 flat
     - 0
     - +0.5 flat
     - \-
     - \-
     - \-
     - `grade-1ghz.rst`_
   * - RS4
     - all six, 443b012
     - release 1.2: make signoff from a clean checkout, release bars on all six, own checks
     - +12.0 to +104.5
     - 0
     - +5.5 to +11.5
     - \-
     - 0
     - \-
     - `release-rs4.rst`_
   * - F1
     - vdfe_top_b1, d7890cd
     - functional ECO on the B0 top; early sign-off run failed on a port buffer
     - +112.4
     - 0
     - +7.7
     - \-
     - 0
     - 3,280.0
     - `b1-eco.rst`_
   * - F2
     - vdfe_top_b1, 4bab0dc
     - functional ECO, inputs taken after their port buffers: 431 cells added, 187 removed, none moved
     - +112.5
     - 0
     - +7.7
     - \-
     - 0
     - 3,280.0
     - `b1-eco.rst`_
   * - FS1
     - vdfe_top_b1, 276fc83
     - whole sign-off run with --record, SIGNOFF PASS
     - +104.3
     - 0
     - +7.3
     - \-
     - 0
     - 3,280.0
     - `b1-eco.rst`_
   * - FS2
     - vdfe_top_b1, 320b8bf
     - whole sign-off run with the release bars, SIGNOFF PASS, record check passed
     - +104.3
     - 0
     - +7.3
     - \-
     - 0
     - 3,280.0
     - `b1-eco.rst`_
   * - FC1
     - vdfe_top_b1, 3e7a089
     - own checks of B1 (make b1-checks), all passed
     - +37.6 flat
     - 0
     - +4.7 flat
     - \-
     - \-
     - \-
     - `b1-eco.rst`_
   * - FR1
     - vdfe_top_b1, 83b7b3c
     - fresh clone: B1's layouts, release bars on vdfe_port_b0 and vdfe_top_b1, B1's own checks, proofs, mutants and hand-off check, all passed
     - +104.3
     - 0
     - +7.3
     - \-
     - 0
     - 3,280.0
     - `b1-eco.rst`_
   * - FM1
     - B1 RTL, 276fc83
     - mutants of the change: 4 of 5 killed, sum_kept survived
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `b1-eco.rst`_
   * - FM2
     - B1 RTL, 0b3e048
     - mutants of the change: 5 of 5 killed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `b1-eco.rst`_
   * - FM3
     - B1 RTL, b5dc61b
     - mutants of the change in the team's simulator: 5 of 5 killed in 11 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `b1-eco.rst`_
   * - IS1
     - both levels of A0 and B0, RS3's layouts
     - idle power at SS (make idle-power, idle-power-b0): 7.42% and 7.43% against 15%, 3.48% and 3.46% at TT
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `idle-power-ss.rst`_
   * - K1
     - every top, 13047d3
     - GDS; the grade top fails finish setup
     - -75.8 (grade)
     - \-
     - \-
     - \-
     - \-
     - \-
     - `top-mend.rst`_
   * - K2
     - vdfe_top_1ghz, f63ce5c
     - GDS
     - +52.2
     - \-
     - \-
     - \-
     - \-
     - \-
     - `top-mend.rst`_
   * - K3
     - vdfe_top_b1, f63ce5c
     - GDS; finish fails one pin at 78.5 ps slew
     - +96.4
     - \-
     - +7.2
     - \-
     - \-
     - \-
     - `top-mend.rst`_
   * - K4
     - vdfe_top_b1, 912d4d7
     - GDS
     - +96.4
     - \-
     - +7.2
     - \-
     - 0
     - 3,250.2
     - `top-mend.rst`_
   * - KS1 to KS3
     - vdfe_port, vdfe_port_b0, vdfe_port_1ghz
     - sign-off, release bars: PASS
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `top-mend.rst`_
   * - KT1
     - vdfe_top, 13047d3
     - sign-off --record: PASS
     - +88.5
     - 0
     - +4.9
     - \-
     - 0
     - 3,159.3
     - `top-mend.rst`_
   * - KT2
     - vdfe_top_b0, 13047d3
     - sign-off --record: PASS
     - +86.9
     - 0
     - +7.1
     - \-
     - 0
     - 3,222.6
     - `top-mend.rst`_
   * - KT3
     - vdfe_top_1ghz, f63ce5c
     - sign-off --record: PASS
     - +40.4
     - 0
     - +7.7
     - \-
     - 0
     - 3,115.8
     - `top-mend.rst`_
   * - KT4
     - vdfe_top_b1, 912d4d7
     - sign-off --record: PASS (a first run without the B1 bench copy failed)
     - +86.7
     - 0
     - +7.1
     - \-
     - 0
     - 3,250.3
     - `top-mend.rst`_
   * - KC1
     - every top, 912d4d7
     - own checks without sign-off inputs: all passed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `top-mend.rst`_
   * - IS2
     - every configuration, 912d4d7
     - idle power at SS, A0 7.44%, B0 7.46%, grade 7.44%
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `idle-power-ss.rst`_
   * - RS5
     - all seven configurations, 3a615da
     - make signoff from a clean checkout: seven SIGNOFF PASS under the release bars, every own check passed, 2 h 11 min
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `release-rs5.rst`_

.. _sizing.rst: sizing.rst
.. _port-placement.rst: port-placement.rst
.. _port-route.rst: port-route.rst
.. _top-route.rst: top-route.rst
.. _flat-timing.rst: flat-timing.rst
.. _mutants.rst: mutants.rst
.. _mutants-port.rst: mutants-port.rst
.. _signoff-port.rst: signoff-port.rst
.. _signoff-top.rst: signoff-top.rst
.. _own-checks.rst: own-checks.rst
.. _b0-margins.rst: b0-margins.rst
.. _handoff.rst: handoff.rst
.. _b0-proof.rst: b0-proof.rst
.. _b0-eco.rst: b0-eco.rst
.. _release-a0.rst: release-a0.rst
.. _signoff-b0.rst: signoff-b0.rst
.. _drc-windows.rst: drc-windows.rst
.. _b0-limits.rst: b0-limits.rst
.. _release-rs1.rst: release-rs1.rst
.. _release-rs2.rst: release-rs2.rst
.. _top-recovery.rst: top-recovery.rst
.. _release-rs3.rst: release-rs3.rst
.. _grade-1ghz.rst: grade-1ghz.rst
.. _release-rs4.rst: release-rs4.rst
.. _b1-eco.rst: b1-eco.rst
.. _idle-power-ss.rst: idle-power-ss.rst
.. _top-mend.rst: top-mend.rst
.. _release-rs5.rst: release-rs5.rst

The layout pictures ``vdfe_port.png``, ``vdfe_top.png``,
``vdfe_port_1ghz.png``, ``vdfe_top_1ghz.png`` and ``vdfe_top_b1.png`` are
generated by ``make pictures`` from the pictures that the flow draws of each
final GDS, and ``vdfe_top_b1_eco.png`` from the final DEF files of B0 and B1.
