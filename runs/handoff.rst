HO1: stand-alone hand-off constraints
=====================================

``make check-handoff-a0`` writes each level's hand-off SDC from the A0 layouts
of runs P2 and T2 and times the hand-off views alone in OpenSTA: the final
netlist, the kit's Liberty of one corner (for the top also the partition's
timing view of that corner), the hand-off parasitics and the hand-off SDC, one
session for each mode and corner. ``scripts/check_handoff.py`` compares the
slack with the sign-off runs SO3 and ST3 and fails on a difference over 2 ps, a
missing figure or a report it cannot read. The reference registers that the
generator found are those that the sign-off sessions named, at each corner
(for example ``u_datapath.g_lane[0].u_lane.mult_work[2][5]$_DFFE_PP_/CLK`` at
SS and ``mult_work[9][11]`` at FF in the partition).

The first version read the flow's ``final.spef``, extracted by the router, and
missed at 7 of the 16 judged figures, by up to 6.2 ps on the top's setup. The
router's extraction gives 11% more net capacitance in the partition and 6% more
in the top than the OpenROAD extraction that sign-off uses, so the top's mean
``dsp_clk`` arrival at SS came out 376.9 ps against 387.8 ps, and the generator
picked other reference registers. The hand-off parasitics are now extracted by OpenROAD from the final
DEF with the kit's via resistance, and equal sign-off's line for line below the
header.

The shift mode holds every clock gate's SE pin at 1, and OpenSTA then passes
only the falling edge of the clock through the gate. Without the clock-gate
lines that the generator adds to the shift files, 10,696 endpoints of the
partition and 1,824 of the top were unconstrained, and hold at FF read 14.7 and
11.9 ps against sign-off's 11.5 and 9.6 ps. The generator sets those SE pins to
0 before it measures, so that the mean arrival counts the gated registers, and
writes the same case analysis into the shift files.

.. list-table:: Slack (ps), sign-off against the hand-off views
   :header-rows: 1
   :widths: 12 8 20 14 16 14 12

   * - Level
     - Mode
     - Figure
     - Sign-off
     - Router parasitics
     - Hand-off
     - Difference
   * - vdfe_port
     - func
     - setup at SS
     - 39.808
     - 37.219
     - 39.808
     - 0.000
   * - vdfe_port
     - func
     - hold at FF
     - 11.481
     - 11.009
     - 11.481
     - 0.000
   * - vdfe_port
     - func
     - output setup at SS
     - 127.000
     - 124.915
     - 127.002
     - +0.002
   * - vdfe_port
     - func
     - output hold at FF
     - 47.580
     - 47.023
     - 47.580
     - 0.000
   * - vdfe_port
     - shift
     - setup at SS
     - 7619.809
     - 7617.217
     - 7619.809
     - 0.000
   * - vdfe_port
     - shift
     - hold at FF
     - 11.481
     - 11.009
     - 11.481
     - 0.000
   * - vdfe_port
     - shift
     - output setup at SS
     - 7685.500
     - 7683.487
     - 7685.548
     - +0.048
   * - vdfe_port
     - shift
     - output hold at FF
     - 47.580
     - 47.023
     - 47.580
     - 0.000
   * - vdfe_top
     - func
     - setup at SS
     - 98.361
     - 104.570
     - 98.361
     - 0.000
   * - vdfe_top
     - func
     - hold at FF
     - 9.634
     - 9.880
     - 9.634
     - 0.000
   * - vdfe_top
     - func
     - output setup at SS
     - 302.940
     - 300.597
     - 302.943
     - +0.003
   * - vdfe_top
     - func
     - output hold at FF
     - 47.172
     - 47.995
     - 47.172
     - 0.000
   * - vdfe_top
     - shift
     - setup at SS
     - 837.560
     - 839.253
     - 837.560
     - 0.000
   * - vdfe_top
     - shift
     - hold at FF
     - 9.634
     - 9.880
     - 9.634
     - 0.000
   * - vdfe_top
     - shift
     - output setup at SS
     - 7145.900
     - 7142.566
     - 7145.877
     - -0.023
   * - vdfe_top
     - shift
     - output hold at FF
     - 47.172
     - 47.995
     - 47.172
     - 0.000

Setup and hold are the figures ``setup_slack_MODE_SS_ns`` and
``hold_slack_MODE_FF_ns`` of each sign-off report; the output figures are its
items ``output_setup/MODE/SS`` and ``output_hold/MODE/FF``, which it prints to
fewer digits. Each hand-off session linked every cell but fill, decap and taps,
annotated every loaded net and left no register unclocked and no endpoint
unconstrained.

The check was seen to fail on the partition's functional file with the SS
latency raised by 10 ps (``array set max_latency {dsp_clk 202.206}``)::

    func   SS     setup              39.808     29.808    -10.000  FAIL
    func   SS     output_setup      127.000    137.002    +10.002  FAIL
    6 passed, 2 failed

It also failed on a sign-off report with ``setup_slack_func_SS_ns`` removed, on
one cut short, and on a timing session that had not finished.

Not judged: the TT corner, hold at SS and setup at FF. There the files read as
designed, input paths pessimistic and output paths optimistic by the latency
difference between the corners: hold at SS came out 63.4 ps below sign-off in
the partition and 134.7 ps in the top, and setup at FF up to 162.2 ps below.
The hand-off GDS, LEF and Liberty are copies of the sign-off inputs and are
not compared here, and no timer but OpenSTA has read the SDC files.

HO2: B0
-------

``make check-handoff-b0`` wrote the B0 files from the layouts of run E1 and
the B0 constraints, and compared them with the B0 sign-off runs SB1 and TB1.
All 16 figures agreed within 0.03 ps.

.. code-block:: text

   vdfe_port  func   SS  setup          39.754     39.754  +0.000  PASS
   vdfe_port  func   FF  hold            8.213      8.213  +0.000  PASS
   vdfe_port  shift  SS  output_setup  7687.400   7687.430  +0.030  PASS
   vdfe_top   func   SS  setup          98.411     98.411  +0.000  PASS
   vdfe_top   func   FF  hold            4.540      4.540  +0.000  PASS
   vdfe_top   shift  SS  output_setup  7147.900   7147.923  +0.023  PASS

The top's reference latencies are A0's to within 0.02 ps, since B0 keeps the
clock tree.

