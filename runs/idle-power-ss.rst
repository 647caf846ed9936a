IS1: idle power at the slow corner
==================================

Every target holds at SS, 0.63 V and 100 C, but the idle power check read the
kit's TT Liberty and the TT parasitics of the sign-off runs, so its ratios of
3.48% (A0) and 3.46% (B0) were typical-corner figures. The check now judges
the ratio at SS and prints the TT ratio beside it, labelled TT and not judged.
Run IS1 measured both at SS on the final layouts of A0 and B0, whose twelve
final DEF, netlist and SPEF files carry the digests that ``release-rs3.rst``
gives.

The gate-level workload runs on the routed netlists of both levels, as in run
SC1, and its dump of the full-load and quiet windows is taken into OpenSTA
with the kit's SS NLDM Liberty of the LVT and SLVT cells (``KIT_LIBERTY``) and
the SS parasitics that the sign-off command extracts (``parasitics/SS.spef``
of each level). The script refuses a standard-cell library whose nominal
supply and temperature are not those of SS. ASAP7 has one set of extraction
rules, so ``SS.spef`` and ``TT.spef`` are equal byte for byte at both levels,
and the difference between the corners comes from the Liberty alone. The OCV
derates of the constraints change no power figure. The kit's SRAM views are
typical only, so the SRAMs' power is taken from the partition's limits file
(2 mW each, 32 mW for the 16 SRAMs in either window). It is printed as an
estimate and left out of the ratio, which counts standard cells alone.

Inputs
------

The check reads the sign-off outputs of both levels, which were written by
the parasitics check alone, with the bench at the top for the workload's
windows:

.. code-block:: text

   signoff run signoff/vdfe_port.toml --only parasitics -j 4 --out build/signoff/vdfe_port          1 min 38 s
   signoff run signoff/vdfe_top.toml --only bench,parasitics -j 4 --out build/signoff/vdfe_top      1 min 33 s
   signoff run signoff/vdfe_port_b0.toml --only parasitics -j 2 --out build/signoff/vdfe_port_b0    2 min 14 s
   signoff run signoff/vdfe_top_b0.toml --only parasitics -j 2 --out build/signoff/vdfe_top_b0      2 min 36 s

The top's bench passed 14 of 14 runs and printed the same windows as before
(full load 30,215 to 30,660 ns, quiet 32,197 to 32,642 ns). ``make THREADS=4
idle-power`` took 2 min 12 s for the simulation and 9 min 44 s for the four
power runs. ``make THREADS=4 idle-power-b0`` took 10 min 56 s in all.

Results
-------

.. code-block:: text

   SS full  window 30215 to 30660 ns: standard cells 99.9834 mW
   SS quiet window 32197 to 32642 ns: standard cells 7.4191 mW
   TT full  window 30215 to 30660 ns: standard cells 118.6573 mW
   TT quiet window 32197 to 32642 ns: standard cells 4.1327 mW
   SRAMs (estimate, from signoff/vdfe_port.limits.toml): 8 x fakeram7_128x64 at 2 mW, 8 x fakeram_256x64 at 2 mW, 32 mW in each window, not counted in the ratio
   idle power at TT (0.7 V, 25 C), not judged: 3.48% of full load
   idle power at SS (0.63 V, 100 C): 7.42% of full load against at most 15%: PASS

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - A0, TT
     - A0, SS
     - B0, TT
     - B0, SS
   * - standard cells, full load
     - 118.66 mW
     - 99.98 mW
     - 119.75 mW
     - 100.93 mW
   * - standard cells, all ports quiet
     - 4.13 mW
     - 7.42 mW
     - 4.14 mW
     - 7.50 mW
   * - leakage, all ports quiet
     - 0.47 mW
     - 4.43 mW
     - 0.48 mW
     - 4.51 mW
   * - quiet over full load (limit 15% at SS)
     - 3.48%
     - 7.42%
     - 3.46%
     - 7.43%

Both steppings meet the target at SS. The TT figures equal those of run RS3.
The cells' leakage is 9.4 times higher at SS and 100 C than at TT, and it makes
up 60% of the quiet power there, while the dynamic power falls by about 18%
at 0.63 V. The quiet share therefore doubles, but it stays at half the limit.

Seen to fail
------------

The check failed plainly, with exit status 1 and a FAIL line, on each of these
inputs:

.. code-block:: text

   make idle-power IDLE_PORT_SPEF=build/signoff/vdfe_port/parasitics/XX.spef
   idle power: FAIL: build/signoff/vdfe_port/parasitics/XX.spef does not exist

   the same command as make's, with the TT library of the SEQ_LVT group in place of the SS one
   idle power: FAIL: .../asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib is characterised at 0.7 V and 25 C, not at SS (0.63 V, 100 C)

   the same command with --limits signoff/vdfe_top.limits.toml
   idle power: FAIL: signoff/vdfe_top.limits.toml: no [power] macro_mw entries

   the same command at SS alone with --limit 1 (10 min 32 s)
   idle power at SS (0.63 V, 100 C): 7.42% of full load against at most 1%: FAIL

A power report cut after its header fails with ``no Total row``, and an SRAM
count line without its number with ``unreadable line``.

IS2: release 1.3's layouts
--------------------------

After the mend of the top's logic (``top-mend.rst``) every top was laid out
again. IS2 ran the same check on the new layouts, with the parasitics of the
record runs KT1 to KT3 and the partitions' runs KS1 to KS3, at
``THREADS=4``, 11 to 12 minutes each. The B1 top was measured in RS5.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - A0
     - B0
     - 1 GHz grade
   * - standard cells, full load, SS / TT
     - 99.83 / 118.47 mW
     - 100.59 / 119.34 mW
     - 112.87 / 133.34 mW
   * - standard cells, all ports quiet, SS / TT
     - 7.43 / 4.14 mW
     - 7.50 / 4.15 mW
     - 8.39 / 4.58 mW
   * - quiet over full load at SS (limit 15%)
     - 7.44%
     - 7.46%
     - 7.44%
   * - the same at TT, not judged
     - 3.49%
     - 3.47%
     - 3.43%

Not measured
------------

IS1 did not measure the grade or B1; IS2 and RS5 did, on release 1.3's
layouts. Glitch power is not counted, because the workload runs without cell
delays. The SRAM power is an estimate, as stated above.
