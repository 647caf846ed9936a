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

Release 1.3 is commit 3a615da. It mends two defects of the top's logic that
every earlier release has (`runs/top-mend.rst`): an `MSE_CTRL` write in the
cycle in which a completed sum was stored stored it shifted by the new window,
and the configuration crossing could perform an access that it answered with
RESET, after a short DSP reset or at power-up with `mgmt_clk` starting late.
The testbench runs `mse_restart` and `reset_write` fail on the released RTL
and pass now. Every top was laid out again from the mended RTL (A0 and the
grade by their flows, B0 and B1 by their ECOs), and the partitions' layouts
are release 1.2's. The idle power ratio is now judged at SS, 0.63 V and 100 C,
where the requirements hold every target (`runs/idle-power-ss.rst`).
`make signoff` from a clean checkout of 3a615da (run RS5,
`runs/release-rs5.rst`) rebuilt every level of A0, B0, the grade and B1 to
GDS, ran the sign-off command with the release bars on all seven
configurations, one after another, and passed every own check, in 2 h 11 min
at `THREADS=14`. All seven are SIGNOFF PASS and signed off, and their final
files equal those of the record runs byte for byte. The commits after 3a615da
change documents and run records, and in 551c953 the B1 ECO script's form,
whose B1 files come out byte for byte the same.

| Configuration | Record run | Release run RS5 | Verdict |
|---|---|---|---|
| `vdfe_port` (A0) | SO4, layout unchanged | SIGNOFF PASS, release bars | signed off |
| `vdfe_top` (A0) | KT1 PASS | SIGNOFF PASS, release bars | signed off |
| `vdfe_port_b0` | SB2, layout unchanged | SIGNOFF PASS, release bars | signed off |
| `vdfe_top_b0` | KT2 PASS | SIGNOFF PASS, release bars | signed off |
| `vdfe_port_1ghz` | GP2, layout unchanged | SIGNOFF PASS, release bars | signed off |
| `vdfe_top_1ghz` | KT3 PASS | SIGNOFF PASS, release bars | signed off |
| `vdfe_top_b1` | KT4 PASS | SIGNOFF PASS, release bars | signed off |

Release 1.2 is commit 443b012 (run RS4, `runs/release-rs4.rst`). It added the
1 GHz speed grade (section below, `runs/grade-1ghz.rst`), whose constraints and
A0's derive every budget that scales with the clock from one period line. It
and the releases before it carry both defects.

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
top). The partitions' figures are those of their record runs on the layouts
that release 1.3 keeps, the tops' those of the record runs KT1 and KT2 and of
the own checks KC1 on release 1.3's layouts, and RS5 repeated every one from a
clean checkout. Every figure names its run in `runs/`, whose records give the
commands.

| Target | Limit | A0 | B0 | Runs | State |
|---|---|---|---|---|---|
| setup, partition, SS with 5% OCV | 0 ps at 1.111 ns | +39.8 ps | +39.8 ps | SO4, SB2 | met |
| hold, partition, FF | 0 ps, 5 ps (B0 10 ps) uncertainty | +11.5 ps | +8.2 ps | SO4, SB2 | met |
| setup / hold, top | 0 ps | +88.5 / +4.9 ps | +86.9 / +7.1 ps | KT1, KT2 | met |
| flat setup / hold across both levels | 0 ps | +37.6 / +5.5 ps | +37.6 / +7.2 ps | KC1 | met |
| clock skew over both levels | 100 ps | 28.4 ps SS | 28.4 ps SS | KC1 | met |
| insertion delay through the hierarchy | 595 ps | 390.8 ps SS | 390.8 ps SS | KC1 | met |
| T / I / exchanging registers off T + I | 250 / 250 / 50 ps | 203 / 177 / 18 ps | 203 / 177 / 18 ps | KC1 | met |
| latency, symbol in to decisions out | 13 cycles | 12 cycles | 12 cycles | KT1, KT2 | met |
| throughput | 1000 vectors per 1000 cycles | 1000 | 1000 | KT1, KT2 | met |
| standard-cell power, all ports quiet, over full load, SS 0.63 V 100 C | 15% | 7.44% | 7.46% | RS5 (TT 3.49%) | met |
| SLVT share | 28% of cells | 1.65% | 1.62% | RS5 | met |
| transition on data nets, partition / top | 100 ps in A0, 75 ps in B0 (every pin of the B0 partition) | under 100 ps | under 75 ps | KT1, KT2, SB2 | met |
| transition on the top's clock network | 100 ps in both steppings; the B0 top's sign-off holds it to 75 ps | under 75 ps | under 75 ps | KT2 | met |
| static IR drop, partition / top | 0.4% / 1.6% | 0.24% / 1.39% | 0.26% / 1.40% | SO4, KT1, SB2, KT2 | met |
| die area, partition / top | 10,330 / 115,000 um2 | 10,269 / 114,810 um2 | same | KT1, KT2 | met |
| B0 moved instances per partition | 3% (873) | | 0 | KC1 | met |
| hold cells over cell area, partition / top | under 8% in B0; the A0 top at most 4% | 3.51% / 3.52% | 4.40% / 5.38% | B1, KC1 | met |
| B0 netlists equal to A0 | proved | | 22,520 and 14,238 points | RS5 | met |
| DRC and LVS | no error beyond a stock block's | passed | passed | KT1, KT2 (D1) | met |
| coverage of lines and branches, top bench | 90% | 99.0% / 98.2% | same | RS5 | met |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | same | RS5 | met |
| scan shift through every chain | 36 chains | all pass | all pass | RS5 | met |
| no unknown control output after reset | none | none | none | RS5 | met |
| hand-off constraints give sign-off's slack | 2 ps | within 0.05 ps | within 0.03 ps | RS5 | met |

DRC and LVS are judged by the sign-off command on the windows of the die that
it draws in each run, and passed in every whole run; run D1 adds twelve further
seeded DRC draws of the partition, all passed.

What is open:

- Figures that involve the SRAM paths, SRAM power and IR drop rest on the
  kit's typical-only SRAM views and are estimates (see `doc/integration.rst`).
- The trunk's 45 ps aim was missed by 2.1 ps at `u_port7/dsp_clk` on release
  1.1's layout (47.1 ps at SS, T4). The clock pins' transitions were not read
  one by one on release 1.3's layout; the B0 top's electrical check, which
  holds them to 75 ps, passed (KT2, RS5).
- The crossing has two limits that the review of the mend found and the
  documents state (design review, X1 and X2): a `COEF` high-half write whose
  answer a DSP reset destroys is answered RESET but keeps its SRAM word, and
  with `dsp_clk` several times slower than `mgmt_clk` a management reset can
  give the next request the old answer, so `dsp_clk` must be at least as fast
  as `mgmt_clk`.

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
from `BUFx2` and `BUFx4`: it adds 799 cells on release 1.3's A0 top (KC1),
within the 8% bar; it is the release 1.0 ECO script, kept as it was. The
testbench's power-up case rests on one random start (seed 760), and every write
of its reset grid was answered RESET, so the checks after an OK answer there
never ran (`runs/top-mend.rst`).

The requirements' cell counts are estimates, and the specification corrects
them to the synthesized sizes (19,842 cells in the partition and 11,666 at the
top). The locked ceiling of the size check is twice each level's estimate.

The RTL was frozen at commit a58d897. A later RTL change needs a reason from a
report, a review finding or a failing test, given in its commit message; the
mend of commit 13047d3 gives the failing runs `mse_restart` and `reset_write`.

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
| sign-off verdict, release bars | SIGNOFF PASS | both levels PASS | RS5 (records GP2, KT3) | met |
| setup, partition / top, SS | 0 ps at 1.000 ns | +12.0 / +40.4 ps | GP2, KT3 | met |
| hold, partition / top, FF | 0 ps | +8.0 / +7.7 ps | GP2, KT3 | met |
| flat setup / hold across both levels | 0 ps | +14.4 / +4.7 ps | KC1 | met |
| clock skew / insertion over both levels | 100 / 595 ps | 23.6 / 409.6 ps SS | KC1 | met |
| T / I / exchanging registers off T + I | 250 / 250 / 50 ps | 229 / 178 / 30 ps SS | KC1 | met |
| worst `dp_clk_en` path into a partition's root clock gate | 0 ps | +250.7 ps SS | KC1 | met |
| latency, symbol in to decisions out | 13 cycles | 12 cycles | KT3 | met |
| throughput | 1000 vectors per 1000 cycles | 1000 | KT3 | met |
| standard-cell power, all ports quiet, over full load, SS 0.63 V 100 C | 15% | 7.44% | RS5 | met |
| SLVT share | 28% of cells | 5.79% | RS5 | met |
| static IR drop, partition / top | 0.4% / 1.6% | 0.33% / 1.56% | GP2, KT3 | met |
| die area, partition / top | 10,330 / 115,000 um2 | 10,269 / 114,810 um2 | GP2, KT3 | met |
| placed partition utilization | 52% to 57% | 52.8% | GC1 | met |
| top's hold cells over its cell area | 4% | 2.75% | KC1 | met |
| scan shift through every chain | 36 chains | all pass | RS5 | met |
| no unknown control output after reset | none | none | RS5 | met |
| hand-off constraints give sign-off's slack | 2 ps | within 0.05 ps | RS5 | met |

Weaknesses of the grade are listed in `runs/grade-1ghz.rst`. The top's IR drop
leaves 0.04 points to its limit. Flat hold at FF is +4.7 ps on
`dec4_data[9]`, whose reference register in flat timing is a partition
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
partition is B0's. The copied logic lies in the south strip under the monitor,
and hold buffers of the ECO's repair lie along the strips (red added, blue
removed):

<img src="runs/vdfe_top_b1_eco.png" width="300" alt="cells added and removed by the B1 ECO">

| Target | Limit | B0 | B1 | Runs | State |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS, 30 checks; under the release bars 31 checks | KT4, RS5 | met |
| setup / hold, top | 0 ps | +86.9 / +7.1 ps | +86.7 / +7.1 ps | KT2, KT4 | met |
| flat setup / hold across both levels | 0 ps | +37.6 / +7.2 ps | +37.6 / +7.2 ps | KC1 | met |
| clock skew / insertion over both levels | 100 / 595 ps | 28.4 / 390.8 ps | 32.6 / 395.0 ps | KC1 | met |
| moved instances of the top against B0 | 3% | | 1 of 23,506 (495 added, 18 resized, 187 removed) | K4, KC1 | met |
| hold cells over the top's cell area | 8% | 5.38% | 5.51% | KC1 | met |
| latency / throughput | 13 cycles / 1000 | 12 / 1000 | 12 / 1000 | KT2, KT4 | met |
| quiet over full-load power, SS 0.63 V 100 C | 15% | 7.46% | 7.48% | RS5 | met |
| SLVT share | 28% | 1.62% | 1.62% | RS5 | met |
| static IR drop, top | 1.6% | 1.40% | 1.40% | KT2, KT4 | met |
| ECO netlist equal to the patched RTL | proved | | 1,450 points | KC1 | met |
| the rest of the top equal to B0 | proved | | 14,238 points | KC1 | met |
| mutants of the change killed | every one | | 30 of 30, 19 of 20B1 | RS5 | met |
| scan shift, reset check, frozen macros and grid | pass | pass | pass | RS5 | met |
| hand-off constraints give sign-off's slack | 2 ps | within 0.03 ps | within 0.03 ps | RS5 | met |

Weaknesses of B1 are listed in `runs/b1-eco.rst`: the proof against the RTL
leaves the registers free and could not locate a fault planted in the copied
logic (the target still failed), the counter's eight flip-flops are off the
scan chains, and the flip-flops on one clock leaf net add 4.5 ps of skew
(FC1; 4.2 ps on release 1.3's layout, KC1). On release 1.3's B0 top the ECO's
hold repair also added 60 buffers in the west and east strips, away from the
change, whose cause was not traced (`runs/top-mend.rst`).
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
`make idle-power` (judged at SS) and `make hold-buffers-top-a0` (the A0 top's hold cells
under 4% of its cell area). `make signoff` first runs `make check-pending` and
stops if a pending row is not a tool row. It then builds both steppings and
the grade to GDS with their views, applies the sign-off command's release bars
to `vdfe_port`, `vdfe_top`, `vdfe_port_b0`, `vdfe_top_b0`, `vdfe_port_1ghz`,
`vdfe_top_1ghz` and `vdfe_top_b1` one after another, and then runs every one of
the project's own checks with `make check-handoff`, the B0 proofs `make
prove-port-b0 prove-top-b0`, the grade's `make grade-checks` and B1's checks,
proofs and mutants; it fails if any of them does. For four configurations it took 2 h 42 min from a clean checkout at
`THREADS=12` (RS3), for six 4 h 5 min at `THREADS=14` (RS4), and for seven
2 h 11 min at `THREADS=14` (RS5).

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
