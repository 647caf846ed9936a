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

Both levels are signed off by the sign-off command, each with SIGNOFF PASS in
a whole run with `--record`: the partition `vdfe_port` in run SO3 at commit
5cd765b and the top `vdfe_top` in run ST3 at commit 4789b22, whose `levels`
check read the partition's pass. The commits between the two changed only
documents and pictures. The layouts of both levels are those of runs P2 and T2
to the picosecond, rebuilt from committed sources, and the project's own checks
pass on them (run SC1). Each figure names its run in `runs/`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| setup, partition, SS with 5% OCV | 0 ps at 1.111 ns | +39.8 ps | SO3 | met |
| hold, partition, FF | 0 ps | +11.5 ps | SO3 | met |
| setup / hold, top, SS / FF | 0 ps | +98.4 / +9.6 ps | ST3 | met |
| flat setup / hold across both levels | 0 ps | +37.6 ps SS / +9.8 ps FF | F1 | met |
| clock skew over both levels | 100 ps | 29.1 ps SS, 19.3 ps FF | F1 | met |
| insertion delay through the hierarchy | 595 ps | 382.2 ps SS | F1 | met |
| T / I / exchanging registers off T + I | 250 / 250 / 50 ps | 189 / 178 / 19 ps at SS | F1 | met |
| latency, symbol in to decisions out | 13 cycles | 12 cycles | SO3, ST3 | met |
| throughput | 1000 vectors per 1000 cycles | 1000 | SO3, ST3 | met |
| standard-cell power, all ports quiet, over full load | 15% | 3.44% (4.12 of 119.98 mW) | SC1 | met |
| SLVT share | 28% of cells | 1.70% over both levels | SC1 | met |
| partition utilization at placement | 53% | 53.3% | P2 | met |
| channels between partitions | 12 um | 9.7 to 10.2 um | T2 | met |
| max transition on data nets | 100 ps | 71.1 ps partition, 85.9 ps top | SO3, ST3 | met |
| static IR drop, partition / top | 0.4% / 1.6% | 0.24% / 1.39% | SO3, ST3 | met |
| DRC and LVS | no error beyond a stock block's | passed at both levels | SO3, ST3 | met |
| coverage of lines and branches | 90% | 99.15% lines, 97.6% branches | SO3, ST3 | met |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 at each level | SO3, ST3 | met |
| scan shift through every chain | 36 chains | 4 partition, 36 top, all pass | SC1 | met |
| no unknown control output after reset | none | none at either level | SC1 | met |
| cells per partition / top | about 26,000 / 14,000 | 29,128 / 24,875 placed | P2, T2 | recorded |

Nothing that the sign-off command or the project's checks judge is open, and
`signoff/pending` is empty. The requirements' cell counts are estimates, and
the specification corrects them to the synthesized sizes (19,842 cells in the
partition at ten taps and 11,653 at the top); the locked ceiling of the size
check is twice each level's estimate. The B0 stepping has not been
started. Figures that involve the SRAM paths rest on the kit's
typical-only SRAM timing views and are estimates. Two mutants survive that
change only power (the coefficient SRAM enable and a partition's
configuration clock gate forced on); the testbench reaches the design through
its pins only, where neither can be seen. The sign-off rtl check proves 5,525
of the partition's 5,626 registers and compares the other 101 (history
registers of the lanes) by 64 random runs of 20,000 cycles only.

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
that netlist with the RTL, sign-off's early checks of both levels and the
floorplan check of both levels.

`make route-port gds-port views-port route-top gds-top` builds both levels to
GDS and the partition's hand-off views; each stage keeps a checkpoint in
`build/` and is redone only when the content of its inputs changes. The
project's own checks are `make flat` (flat timing across both levels),
`make scan-shift-port scan-shift-top` (every scan chain),
`make xcheck-port xcheck-top` (no unknown control output after reset),
`make check-floorplan`, `make slvt-share` and `make idle-power`. `make signoff`
builds both levels to GDS with their views, runs the sign-off command on the
partition and then on the top, and then every one of the project's own checks;
it fails if any of them does.

The B0 stepping's own checks are `make b0-checks`: flat timing under the B0
constraints, scan shift, the reset check, SLVT share, latency and idle power on
the B0 netlists, hold-buffer area, moved-instance counts and the frozen
macros and power grid. Their inputs are make variables, so that the same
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
