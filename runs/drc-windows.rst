D1: DRC over further windows
============================

The sign-off command runs the flow's KLayout deck on windows of the die, about
10 um square, and not on the whole die: on 36 of the partition's 120 windows
and on 238 of the top's 1,188 in each run, drawn by the run's seed. Its report
gives the count and not which windows were drawn. A run with ``--only drc``
keeps the layout of each window in its folder, though, and
``scripts/drc_windows.py`` places each window by those shapes on the grid of
the die and counts the windows that the runs have drawn together. It counts
a run only once its report gives drc as passed, and it fails while any window
is left. It was seen to fail on the folder of a run still in progress, which
holds its window layouts but no report yet, and on every count below.

Each seed ran on the A0 partition of runs P2 and SO4, one run after another
in the background at ``-j 3``:

.. code-block:: text

   signoff run signoff/vdfe_port.toml --only drc --seed N -j 3 --out build/drc/port_seedN
   make drc-windows

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 20 20 20

   * - Seed
     - drc
     - Time (s)
     - Stock markers
     - Windows not drawn before
     - Windows drawn so far
   * - 1
     - PASS
     - 1,984
     - 12,715 in 10 rules
     - 36
     - 36 of 120
   * - 2
     - PASS
     - 1,498
     - 13,314 in 9 rules
     - 20
     - 56
   * - 3
     - PASS
     - 1,232
     - 12,694 in 11 rules
     - 14
     - 70
   * - 4
     - PASS
     - 1,297
     - 13,099 in 11 rules
     - 9
     - 79
   * - 5
     - PASS
     - 1,233
     - 12,871 in 9 rules
     - 3
     - 82
   * - 6
     - PASS
     - 1,011
     - 13,512 in 9 rules
     - 6
     - 88
   * - 7
     - PASS
     - 1,055
     - 12,674 in 10 rules
     - 2
     - 90
   * - 8
     - PASS
     - 1,106
     - 12,754 in 8 rules
     - 2
     - 92
   * - 9
     - PASS
     - 1,060
     - 13,150 in 8 rules
     - 2
     - 94

No marker outside the rules that stock blocks break was found in any draw, so
no fix was needed. The default draw of the whole runs (SO4, SR1 and the B0 run
SB1) passed too, but a whole run removes its window layouts, so those windows
are not counted above.

The draws are not uniform. After the fourth seed each new one added only two
to six windows, and the 26 windows left after seed 9 lie almost all along the
die's edges (column 0 and 14, rows 0 and 7), where the rows hold few shapes
besides the SRAMs, which are black boxes. At this rate the partition would
take many more seeds of about 20 minutes each, so full coverage of the
partition was not reached. The top, whose draw takes about 40 minutes on ten
cores, was checked only on the default draws of its whole runs (ST4, TR1 and
the B0 run TB1), 238 windows each, which the runs do not name. DRC over the
whole die of either level therefore remains open.
