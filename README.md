# Moville-VDFE

Moville-VDFE is the joint four-pair vector decision-feedback detector of an
octal multi-gigabit twisted-pair PHY, built in ASAP7 for a 900 MHz DSP clock.
Each of the eight `vdfe_port` partitions decides one port's four pairs in a
programmed order, one PAM16 symbol vector per cycle, with ten postcursor taps
per pair, lookahead on the first tap and QR-ordered FEXT cancellation between
the pairs. Each partition holds a 128x64 SRAM of feedback sets and a 256x64
capture SRAM. The top, `vdfe_top`, adds the in-band configuration packet engine
on the management clock, the bus retiming, low-power-idle sequencing and a
mean-squared-error monitor. The block is hardened as one partition placed eight
times under the top: about 258,000 cells and 16 SRAMs.

<img src="runs/vdfe_top.png" width="360" alt="vdfe_top layout">

The specification is `doc/specification.rst`, the ports, registers and packet
format are in `doc/interface.rst`, the review of the plan is
`doc/design_review.rst` and the notes for chip integration are
`doc/integration.rst`.

## Status

Release 1.0 is commit e121345. `make signoff` from a clean checkout of it (run
RS2, 2 h 42 min, status 0) rebuilt both steppings of both levels to GDS, ran
the sign-off command with the release bars on three configurations and a whole
run on the B0 top, and passed every own check. Its final layouts are byte for
byte equal to a rebuild of RS1's commit 2fd6700; RS1's own files, which had
matched the record runs, were lost with a replaced machine and could not be
compared. The commits after e121345 change documents alone.

| Configuration | Record run | Release run RS2 | Verdict |
|---|---|---|---|
| `vdfe_port` (A0) | SO4 PASS | SIGNOFF PASS, release bars | signed off |
| `vdfe_top` (A0) | ST4 PASS | SIGNOFF PASS, release bars | signed off |
| `vdfe_port_b0` | SB2 PASS | SIGNOFF PASS, release bars | signed off |
| `vdfe_top_b0` | TB3 OPEN | SIGNOFF OPEN, whole run | not signed off by the command; one open item, the tool row below |

The B0 top's one open item, the slew items of its electrical check, stands in
`signoff/pending` as a tool row. The own check `make slew-top-b0` stands in
for it on the netlist and parasitics of RS2's run of the B0 top:

| Corner | Data pins, worst (limit 75 ps) | Clock-network pins, worst (limit 100 ps) |
|---|---|---|
| SS | 70.0 ps | 85.9 ps |
| TT | 62.0 ps | 83.1 ps |
| FF | 58.6 ps | 82.5 ps |

The figures are the same in both modes (76,092 data pins in func, 76,000 in
shift, 3,855 clock-network pins in each); the worst data pin is
`load_slew12540/A` and the worst clock pin `clkbuf_trunk_middle/A`.

B0 is an ECO on the A0 databases (runs E1 for the partition and E2 for the
top). The figures below are those of RS2's sign-off runs and own checks where
RS2 gives them, and every figure names its run in `runs/`, whose records give
the commands.

| Target | Limit | A0 | B0 | Runs | State |
|---|---|---|---|---|---|
| setup, partition, SS with 5% OCV | 0 ps at 1.111 ns | +39.8 ps | +39.8 ps | RS2 | met |
| hold, partition, FF | 0 ps, 5 ps (B0 10 ps) uncertainty | +11.5 ps | +8.2 ps | RS2 | met |
| setup / hold, top | 0 ps | +98.4 / +9.6 ps | +98.4 / +4.6 ps | RS2 | met |
| flat setup / hold across both levels | 0 ps | +37.6 / +9.8 ps | +37.6 / +4.8 ps | RS2 | met |
| clock skew over both levels | 100 ps | 29.1 ps SS | 29.4 ps SS | RS2 | met |
| insertion delay through the hierarchy | 595 ps | 382.2 ps SS | 382.5 ps SS | RS2 | met |
| T / I / exchanging registers off T + I | 250 / 250 / 50 ps | 189 / 178 / 19 ps | 189 / 178 / 19 ps | RS2 | met |
| latency, symbol in to decisions out | 13 cycles | 12 cycles | 12 cycles | RS2 | met |
| throughput | 1000 vectors per 1000 cycles | 1000 | 1000 | RS2 | met |
| standard-cell power, all ports quiet, over full load | 15% | 3.44% | 3.45% | RS2 | met |
| SLVT share | 28% of cells | 1.70% | 1.67% | RS2 | met |
| transition on data nets, partition / top | 100 ps in A0, 75 ps in B0 (every pin of the B0 partition) | 71.1 / 75.3 ps | 66.7 / 70.0 ps | B1, SB1, SL1, RS2 | met |
| transition on the top's clock trunk | 100 ps in both steppings | 85.9 ps | 85.9 ps | RS2, SL1 | met by the own check; the B0 top's sign-off item open (tool) |
| static IR drop, partition / top | 0.4% / 1.6% | 0.24% / 1.39% | 0.26% / 1.40% | RS2 | met |
| die area, partition / top | 10,330 / 115,000 um2 | 10,269 / 114,810 um2 | same | RS2 | met |
| B0 moved instances per partition | 3% (873) | | 0 | RS2 | met |
| B0 hold cells over cell area, partition / top | under 8% | 3.51% / 10.37% | 4.40% / 7.39% | B1, RS2 | met in B0 |
| B0 netlists equal to A0 | proved | | 22,520 and 14,194 points | RS2 | met |
| DRC and LVS | no error beyond a stock block's | passed | passed | RS2 (D1) | met |
| coverage of lines and branches | 90% | 99.2% / 97.6% | same | RS2 | met |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | same | RS2 | met |
| scan shift through every chain | 36 chains | all pass | all pass | RS2 | met |
| no unknown control output after reset | none | none | none | RS2 | met |
| hand-off constraints give sign-off's slack | 2 ps | within 0.05 ps | within 0.03 ps | RS2 | met |

DRC and LVS are judged by the sign-off command on the windows of the die that
it draws in each run, and passed in every whole run; run D1 adds twelve further
seeded DRC draws of the partition, all passed.

What is open:

- The B0 top's slew items (`vdfe_top_b0:electrical:slew/*`, a tool row).
  The locked limits keep 100 ps on every pin of the B0 top, and its
  constraints add `set_max_transition -data_path 75` on every clock. The timer
  that the sign-off command runs counts every pin of a propagated clock as a
  data-path pin, so the electrical check holds the frozen clock trunk to 75 ps
  too and reads 85.9 ps at `clkbuf_trunk_middle/A` at SS (83.1 TT, 82.5 FF),
  as in A0; a `-clock_path` limit reaches no pin in that timer. The own check
  `make slew-top-b0` stands in (figures above; runs SL1 and RS2). The item
  keeps `vdfe_top_b0` from SIGNOFF PASS and from the release bars: release 1.0
  signs off the other three configurations with the command and holds the B0
  top's open item as a tool row, with the stand-in's evidence.
- Figures that involve the SRAM paths, SRAM power and IR drop rest on the
  kit's typical-only SRAM views and are estimates (see `doc/integration.rst`).

Known weaknesses: two mutants survive that change only power (the coefficient
SRAM enable and a partition's configuration clock gate forced on), which the
testbench cannot see through the pins. The sign-off rtl check proves all but
101 of the partition's 17,127 compare points, the lane history registers,
which rest on 64 random runs of 20,000 cycles (RS2). The top's sign-off times
the partitions through their views, and flat timing is an own check. The B0 top's
hold cells use the kit's `HB1xp67`, a cell that A0's repair leaves out with
the platform's other fractional-drive cells (see `doc/integration.rst`).

The requirements' cell counts are estimates, and the specification corrects
them to the synthesized sizes (19,842 cells in the partition and 11,653 at the
top). The locked ceiling of the size check is twice each level's estimate.

The RTL is frozen at commit a58d897. A later RTL change needs a reason from a
report, a review finding or a failing test, given in its commit message.

## Tools

The project needs the `signoff` command, which is its sign-off: only a
SIGNOFF PASS at every level signs the block off. Synthesis, layout, simulation
and equivalence run in the tools named in `tools/README.rst`, with the versions
used. OpenROAD, KLayout, Verilator, Python 3, make, jq and ImageMagick serve the
pictures, the GDS merge and the scripts. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`: the model's
self-checks, the testbench through sign-off's bench check, the mutant check,
the coverage check, the partition flow through scan stitching with its stage checks, equivalence of
that netlist with the RTL, sign-off's early checks of both levels, the
floorplan check of both levels and the pending-row check (`make check-pending`,
every row of `signoff/pending` a tool row, its reason beginning with `tool:`).

`make` builds both steppings of both levels to GDS with their views; each
stage keeps a checkpoint in `build/` and is redone only when the content of
its inputs changes, and every layout stage runs on eight threads wherever it
is built. `make eco-port eco-top` builds B0 from the routed A0 databases. The
project's own checks are `make flat` (flat timing across both levels),
`make scan-shift-port scan-shift-top` (every scan chain),
`make xcheck-port xcheck-top` (no unknown control output after reset),
`make check-floorplan`, `make slvt-share`, `make latency` and
`make idle-power`. `make signoff` first runs `make check-pending` and stops
if a pending row is not a tool row. It then builds both steppings to GDS with
their views, applies the sign-off command's release bars to `vdfe_port`,
`vdfe_top` and `vdfe_port_b0` one after another, gives `vdfe_top_b0` a whole
run without them (SIGNOFF OPEN on its tool row passes, FAIL or ERROR fails),
and then runs every one of the project's own checks with `make check-handoff`
and the B0 proofs `make prove-port-b0 prove-top-b0`; it fails if any of them
does. From a clean checkout it took 2 h 42 min at `THREADS=12` (RS2).

The B0 stepping's own checks are `make b0-checks`: flat timing under the B0
constraints, scan shift, the reset check, SLVT share, latency and idle power on
the B0 netlists, hold-buffer area, moved-instance counts, the frozen
macros and power grid, and the B0 top's transitions, data pins against 75 ps
and clock-network pins against 100 ps (`make slew-top-b0`, which stands in for
the sign-off command's slew items at the B0 top). Their inputs are make
variables, so that the same
checks run on the A0 layouts (run B1).

`make handoff` collects the views of both steppings for chip integration in
`build/handoff/` (see `doc/integration.rst`), and `make check-handoff` times
each level's hand-off views alone and holds them to the sign-off slack within
2 ps (run HO1).

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/models/` simulation models of the SRAM macros and kit cells |
| `tb/` | top-level testbench |
| `model/` | reference model and the generator of `tests/cases/` |
| `tests/` | generated vectors, scan-shift and reset-check benches |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts and settings by level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | own checks, GDS merge and pictures |
| `tools/` | everything that names a particular tool |
| `doc/` | specification, interface, review, integration notes |
| `runs/` | run table, run records and layout pictures |
