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
times under the top: about 258,000 cells and 16 SRAMs. A 1 GHz speed grade of
the same RTL is built at its own clock on the same floorplan, and stepping B1
adds a timeout to the monitor as a functional ECO of the routed B0 top.

<img src="runs/vdfe_top.png" width="360" alt="vdfe_top layout">

The specification is `doc/specification.rst`, the ports, registers and packet
format are in `doc/interface.rst`, the review of the plan is
`doc/design_review.rst` and the notes for chip integration are
`doc/integration.rst`.

## Status

Release 1.2 is commit 443b012. `make signoff` from a clean checkout of it (run
RS4) rebuilt both steppings and the 1 GHz grade of both levels to GDS, ran the
sign-off command with the release bars on all six configurations, one after
another, and passed every own check of A0, B0 and the grade. All six are
SIGNOFF PASS and signed off. Release 1.1's final layouts of both steppings are
byte for byte those of RS3 (`runs/release-rs4.rst`). The commits after 443b012
change documents alone.

| Configuration | Record run | Release run RS4 | Verdict |
|---|---|---|---|
| `vdfe_port` (A0) | SO4 PASS | SIGNOFF PASS, release bars | signed off |
| `vdfe_top` (A0) | ST5 PASS | SIGNOFF PASS, release bars | signed off |
| `vdfe_port_b0` | SB2 PASS | SIGNOFF PASS, release bars | signed off |
| `vdfe_top_b0` | TB4 PASS | SIGNOFF PASS, release bars | signed off |
| `vdfe_port_1ghz` | GP2 PASS | SIGNOFF PASS, release bars | signed off |
| `vdfe_top_1ghz` | GT2S, FAIL on the levels check alone | SIGNOFF PASS, release bars | signed off |
| `vdfe_top_b1` | FS1 PASS | not in a release run yet; FS2 under the release bars | see below |

Stepping B1 (section below, `runs/b1-eco.rst`) is signed off as a
configuration of its own, record FS1 and FS2 under the release bars, and every
own check of the B0 top passed on it (FC1). Release 1.3, one `make signoff`
over all seven configurations from a clean checkout, has not been run, so B1
is not yet in a release. The B1 figures below come from commit 3e7a089.

Release 1.2 adds the 1 GHz speed grade (section below, `runs/grade-1ghz.rst`).
Its constraints and A0's derive every budget that scales with the clock from
one period line, which leaves A0's constraints as read unchanged.

Release 1.1 is commit f1ee039 (run RS3, `runs/release-rs3.rst`) and stays
buildable from that commit. It changed these from release 1.0 (commit
e121345, run RS2), each found from the paths (`runs/top-recovery.rst`):

- The partition trunk has a repeater halfway up its spine and a buffer for each
  branch of its fork and of each row. Its worst clock pin falls from 85.9 ps
  at `clkbuf_trunk_middle/A` to 47.1 ps at `u_port7/dsp_clk` at SS (43.8 TT,
  42.7 FF), so the B0 top's slew items, which the sign-off command holds to the
  75 ps data-path limit on clock pins too, pass in the command. Their tool row
  and its stand-in check `make slew-top-b0` are gone.
- The top's hold repair no longer pads ends that already meet its margin, may
  use the kit's delay cells `HB1xp67` to `HB4xp67`, and gives the partitions'
  clock pins the hold uncertainty that sign-off's later reading of the trunk
  costs there. The A0 top's hold cells fall from 4,189 (10.37% of its cell
  area) to 1,355 (3.35%), and its cell area from 3,418.2 to 3,144.3 um2; the
  B0 top's from 7.39% to 6.62%, and its ECO no longer changes hold cells to
  `HB1xp67`.
- `make signoff` gives all four configurations the release bars, and its own
  checks include `make hold-buffers-top-a0`, which holds the A0 top's hold
  cells under 4%.

Release 1.0 is commit e121345 and stays buildable from that commit; its record
is `runs/release-rs2.rst`. It signed off three configurations and left the B0
top SIGNOFF OPEN on the tool row that 1.1 removes.

B0 is an ECO on the A0 databases (runs E1 for the partition and E3 for the
top). The figures below are those of RS3's sign-off runs and own checks where
RS3 gives them, which RS4 repeated on the same layouts, and every figure names
its run in `runs/`, whose records give the commands.

| Target | Limit | A0 | B0 | Runs | State |
|---|---|---|---|---|---|
| setup, partition, SS with 5% OCV | 0 ps at 1.111 ns | +39.8 ps | +39.8 ps | RS3 | met |
| hold, partition, FF | 0 ps, 5 ps (B0 10 ps) uncertainty | +11.5 ps | +8.2 ps | RS3 | met |
| setup / hold, top | 0 ps | +104.5 / +5.5 ps | +104.5 / +7.3 ps | RS3 | met |
| flat setup / hold across both levels | 0 ps | +37.6 / +6.3 ps | +37.6 / +4.8 ps | RS3 | met |
| clock skew over both levels | 100 ps | 19.8 ps SS | 19.8 ps SS | RS3 | met |
| insertion delay through the hierarchy | 595 ps | 382.8 ps SS | 382.8 ps SS | RS3 | met |
| T / I / exchanging registers off T + I | 250 / 250 / 50 ps | 199 / 176 / 10 ps | 199 / 176 / 10 ps | RS3 | met |
| latency, symbol in to decisions out | 13 cycles | 12 cycles | 12 cycles | RS3 | met |
| throughput | 1000 vectors per 1000 cycles | 1000 | 1000 | RS3 | met |
| standard-cell power, all ports quiet, over full load | 15% | 3.48% | 3.46% | RS3 | met |
| SLVT share | 28% of cells | 1.59% | 1.56% | RS3 | met |
| transition on data nets, partition / top | 100 ps in A0, 75 ps in B0 (every pin of the B0 partition) | 71.1 / 70.1 ps | 66.7 / 70.1 ps | B1, SB1, RS3 | met |
| transition on the top's clock network | 100 ps in both steppings; the B0 top's sign-off holds it to 75 ps | 58.3 ps, trunk 47.1 ps | the same | T4, RS3 | met |
| static IR drop, partition / top | 0.4% / 1.6% | 0.24% / 1.39% | 0.26% / 1.40% | RS3 | met |
| die area, partition / top | 10,330 / 115,000 um2 | 10,269 / 114,810 um2 | same | RS3 | met |
| B0 moved instances per partition | 3% (873) | | 0 | RS3 | met |
| hold cells over cell area, partition / top | under 8% in B0; the A0 top at most 4% | 3.51% / 3.35% | 4.40% / 6.62% | B1, RS3 | met |
| B0 netlists equal to A0 | proved | | 22,520 and 14,194 points | RS3 | met |
| DRC and LVS | no error beyond a stock block's | passed | passed | RS3 (D1) | met |
| coverage of lines and branches | 90% | 99.2% / 97.6% | same | RS3 | met |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | same | RS3 | met |
| scan shift through every chain | 36 chains | all pass | all pass | RS3 | met |
| no unknown control output after reset | none | none | none | RS3 | met |
| hand-off constraints give sign-off's slack | 2 ps | within 0.05 ps | within 0.04 ps | RS3 | met |

DRC and LVS are judged by the sign-off command on the windows of the die that
it draws in each run, and passed in every whole run; run D1 adds twelve further
seeded DRC draws of the partition, all passed.

What is open:

- Release 1.3: `make signoff` over all seven configurations, B1 among them,
  from a clean checkout has not been run. B1 has passed its sign-off runs and
  own checks on their own (FS1, FC1).
- Figures that involve the SRAM paths, SRAM power and IR drop rest on the
  kit's typical-only SRAM views and are estimates (see `doc/integration.rst`).
- The trunk's 45 ps aim is missed by 2.1 ps at one pin, `u_port7/dsp_clk`,
  47.1 ps at SS (43.8 at TT, 42.7 at FF); every other trunk pin is at or under
  44.3 ps. The register tree's own pins reach 58.3 ps at SS, as in release 1.0.
  All are under the 75 ps that the B0 top's sign-off holds them to (T4).

Known weaknesses: two mutants survive that change only power (the coefficient
SRAM enable and a partition's configuration clock gate forced on), which the
testbench cannot see through the pins. The sign-off rtl check proves all but
101 of the partition's 17,127 compare points, the lane history registers,
which rest on 64 random runs of 20,000 cycles (RS3). The top's sign-off times
the partitions through their views, and flat timing is an own check. The
top's hold cells are the kit's delay cells `HB1xp67` to `HB4xp67`, which the
platform's dont-use list bars from all other repair (see
`doc/integration.rst`). Sign-off reads the partition trunk about 10% slower
than the flow's own extraction and timing (161.0 against 146.5 ps at
`u_port6/dsp_clk`, late at FF, T3), and the flow allows for it with 15 ps of
hold uncertainty at the partitions' clock pins during hold repair, a figure
measured on this trunk that a changed trunk must measure again. The B0 ECO's
hold repair at the top still pads ends that already meet its margin and builds
from `BUFx2` and `BUFx4`: it adds 1,381 cells (E3), within the 8% bar; it is
the release 1.0 ECO script, kept as it was.

The requirements' cell counts are estimates, and the specification corrects
them to the synthesized sizes (19,842 cells in the partition and 11,653 at the
top). The locked ceiling of the size check is twice each level's estimate.

The RTL is frozen at commit a58d897. A later RTL change needs a reason from a
report, a review finding or a failing test, given in its commit message.

## Tools

The project needs the `signoff` command, which is its sign-off: only a
SIGNOFF PASS at every level signs the block off. Synthesis, layout, simulation
and equivalence run in the tools named in `tools/README.rst`, with the versions
used. OpenROAD, KLayout, Verilator, Python 3, make, jq, patch and ImageMagick
serve the pictures, the GDS merge, the ECO patches and the scripts. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

## 1 GHz grade

The grade (`vdfe_port_1ghz`, `vdfe_top_1ghz`) is the released RTL with
`dsp_clk` at 1.000 ns, synthesized and laid out at that clock on A0's outlines,
pins, macros, grid and clock-tree structure, with settings of its own
(`flow/*_1ghz.cfg.tcl`). Its constraints are written from A0's by changing the
one period line from which every clock-scaled budget derives (`make
grade-constraints`). The diagnosis of release 1.1 at the new period, the method
and the runs are in `runs/grade-1ghz.rst`. Release 1.1's layouts of both
steppings are unchanged by the grade, byte for byte in the release run RS4.

| Target | Limit | Grade | Runs | State |
|---|---|---|---|---|
| sign-off verdict, release bars | SIGNOFF PASS | both levels PASS | RS4 (records GP2, GT2S) | met |
| setup, partition / top, SS | 0 ps at 1.000 ns | +12.0 / +47.5 ps | GP2, GT2S | met |
| hold, partition / top, FF | 0 ps | +8.0 / +6.1 ps | GP2, GT2S | met |
| flat setup / hold across both levels | 0 ps | +14.4 / +0.5 ps | GC1 | met |
| clock skew / insertion over both levels | 100 / 595 ps | 22.5 / 408.1 ps SS | GC1 | met |
| T / I / exchanging registers off T + I | 250 / 250 / 50 ps | 230 / 178 / 16 ps SS, window 24 ps FF | GC1 | met |
| worst `dp_clk_en` path into a partition's root clock gate | 0 ps | +275.1 ps SS | GC1 | met |
| latency, symbol in to decisions out | 13 cycles | 12 cycles | GC1 | met |
| throughput | 1000 vectors per 1000 cycles | 1000 | GT2S | met |
| standard-cell power, all ports quiet, over full load | 15% | 3.47% | GC1 | met |
| SLVT share | 28% of cells | 5.74% | GC1 | met |
| static IR drop, partition / top | 0.4% / 1.6% | 0.33% / 1.56% | GP2, GT2S | met |
| die area, partition / top | 10,330 / 115,000 um2 | 10,269 / 114,810 um2 | GP2, GT2S | met |
| placed partition utilization | 52% to 57% | 52.8% | GC1 | met |
| top's hold cells over its cell area | 4% | 3.29% | GC1 | met |
| scan shift through every chain | 36 chains | all pass | GC1 | met |
| no unknown control output after reset | none | none | GC1 | met |
| hand-off constraints give sign-off's slack | 2 ps | within 0.05 ps | GC1 | met |

Weaknesses of the grade are listed in `runs/grade-1ghz.rst`. The top's IR drop
leaves 0.04 points to its limit. Flat hold at FF is +0.5 ps on
`dec4_data[13]`, whose reference register in flat timing is a partition
register. SLVT is chosen by slack, but the repair that takes it sizes all cells
together, so SLVT is not confined to the loop cones.

## Stepping B1

B1 is B0 with one functional change: the monitor leaves a pair whose port runs
but sends no valid vectors after 256 cycles, and keeps that pair's `MSE[i]`,
where A0 and B0 wait on it for good (interface reference, section Top address
map). The RTL and testbench changes are patches in `eco/`, applied to copies in
`build/b1/`. The ECO (`make eco-top-b1`, `flow/eco_logic.tcl`) copies the
next-state logic of the changed registers and of the new counter from the
synthesized patched RTL into the routed B0 top, removes the old logic that
then drives nothing, and places, repairs and routes incrementally. The
partition is B0's. The ECO's cells lie in the south strip under the monitor
(red added, blue removed):

<img src="runs/vdfe_top_b1_eco.png" width="300" alt="cells added and removed by the B1 ECO">

| Target | Limit | B0 | B1 | Runs | State |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS, 30 checks; 31 under the release bars | FS1, FS2 | met |
| setup / hold, top | 0 ps | +104.5 / +7.3 ps | +104.3 / +7.3 ps | FS1 | met |
| flat setup / hold across both levels | 0 ps | +37.6 / +4.8 ps | +37.6 / +4.7 ps | FC1 | met |
| clock skew / insertion over both levels | 100 / 595 ps | 19.8 / 382.8 ps | 24.3 / 387.3 ps | FC1 | met |
| moved instances of the top against B0 | 3% | | 0 of 23,417 (431 added, 187 removed) | F2, FC1 | met |
| hold cells over the top's cell area | 8% | 6.62% | 6.57% | FC1 | met |
| latency / throughput | 13 cycles / 1000 | 12 / 1000 | 12 / 1000 | FC1 | met |
| quiet over full-load power | 15% | 3.46% | 3.47% | FC1 | met |
| SLVT share | 28% | 1.56% | 1.56% | FC1 | met |
| static IR drop, top | 1.6% | 1.40% | 1.40% | FS1 | met |
| ECO netlist equal to the patched RTL | proved | | 1,442 points | FC1 | met |
| the rest of the top equal to B0 | proved | | 14,194 points | FC1 | met |
| mutants of the change killed | every one | | 5 of 5 | FM2 | met |
| scan shift, reset check, frozen macros and grid | pass | pass | pass | FC1 | met |
| hand-off constraints give sign-off's slack | 2 ps | within 0.04 ps | within 0.013 ps | FS2 | met |
| release run over seven configurations | SIGNOFF PASS | | not run | | open |

Weaknesses of B1 are listed in `runs/b1-eco.rst`: the proof against the RTL
leaves the registers free and could not locate a fault planted in the copied
logic (the target still failed), the counter's eight flip-flops are off the
scan chains, and the flip-flops on one clock leaf net add 4.5 ps of skew.
`make b1-checks` runs the own checks, `make prove-top-b1 prove-top-b1-others`
the proofs and `make mutants-b1` the mutants of the change.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`: the model's
self-checks, the testbench through sign-off's bench check, the mutant check,
the coverage check, the partition flow through scan stitching with its stage checks, equivalence of
that netlist with the RTL, sign-off's early checks of both levels, the
floorplan check of both levels, the same early and floorplan checks of the
1 GHz grade, the B1 testbench through sign-off's bench check, and the
pending-row check (`make check-pending`, every row of the
pending lists a tool row, its reason beginning with `tool:`; there is no
pending row).

`make` builds both steppings and the 1 GHz grade of both levels to GDS with
their views; each stage keeps a checkpoint in `build/` and is redone only when the content of
its inputs changes, and every layout stage runs on eight threads wherever it
is built. `make eco-port eco-top` builds B0 from the routed A0 databases, and
`make eco-top-b1` builds B1 from the routed B0 top. The
project's own checks are `make flat` (flat timing across both levels),
`make scan-shift-port scan-shift-top` (every scan chain),
`make xcheck-port xcheck-top` (no unknown control output after reset),
`make check-floorplan`, `make slvt-share`, `make latency`,
`make idle-power` and `make hold-buffers-top-a0` (the A0 top's hold cells
under 4% of its cell area). `make signoff` first runs `make check-pending` and
stops if a pending row is not a tool row. It then builds both steppings and
the grade to GDS with their views, applies the sign-off command's release bars
to `vdfe_port`, `vdfe_top`, `vdfe_port_b0`, `vdfe_top_b0`, `vdfe_port_1ghz`,
`vdfe_top_1ghz` and `vdfe_top_b1` one after another, and then runs every one of
the project's own checks with `make check-handoff`, the B0 proofs `make
prove-port-b0 prove-top-b0`, the grade's `make grade-checks` and B1's checks,
proofs and mutants; it fails if any of them does. For four configurations it took 2 h 42 min from a clean checkout at
`THREADS=12` (RS3), and for six 4 h 5 min at `THREADS=14` (RS4).

The B0 stepping's own checks are `make b0-checks`: flat timing under the B0
constraints, scan shift, the reset check, SLVT share, latency and idle power on
the B0 netlists, hold-buffer area, moved-instance counts, the frozen
macros and power grid. Their inputs are make variables, so that the same
checks run on the A0 layouts (run B1).

The grade's own checks are `make grade-checks`: flat timing, scan shift, the
reset check, the floorplan check of the placed grade, SLVT share, latency and
idle power at the grade's clock, the top's hold cells, the top's IR feed points
and the hand-off check, all on the grade's layouts (run GC1).

`make handoff` collects the views of the three steppings and the grade for chip
integration in `build/handoff/` (see `doc/integration.rst`), and `make
check-handoff` times each level's hand-off views alone and holds them to the
sign-off slack within 2 ps (runs HO1, RS3 and GC1).

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/models/` simulation models of the SRAM macros and kit cells |
| `tb/` | top-level testbench |
| `model/` | reference model and the generator of `tests/cases/` |
| `tests/` | generated vectors, scan-shift and reset-check benches |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts and settings by level |
| `signoff/` | sign-off configurations and locked limits |
| `scripts/` | own checks, GDS merge and pictures |
| `eco/` | patches of the ECO steppings and the mutants of the B1 change |
| `tools/` | everything that names a particular tool |
| `doc/` | specification, interface, review, integration notes |
| `runs/` | run table, run records and layout pictures |
