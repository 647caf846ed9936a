# 1 GHz grade: every own check of A0 on the grade's layouts
# the A0 rules are reused with the grade's inputs, as for B0; --assume-old keeps them from rebuilding the A0 stages
# that they name
GRADE_PERIOD_NS := $(shell awk 'BEGIN { print $(GRADE_PERIOD) / 1000 }')
GRADE_PORT_LAYOUT := build/vdfe_port_1ghz
GRADE_TOP_LAYOUT := build/vdfe_top_1ghz
GRADE_TOP_SDC := $(GRADE)/constraints/vdfe_top.func.sdc

# flat timing
GRADE_FLAT := build/flat_1ghz
flat-1ghz-ss flat-1ghz-ff: private FLAT := $(GRADE_FLAT)
flat-1ghz-ss flat-1ghz-ff: private TOP_SDC := $(GRADE_TOP_SDC)
flat-1ghz-ss flat-1ghz-ff: private FLAT_TOP_NETLIST := $(GRADE_TOP_LAYOUT)/final.v
flat-1ghz-ss flat-1ghz-ff: private FLAT_TOP_SPEF := $(GRADE_TOP_LAYOUT)/final.spef
flat-1ghz-ss flat-1ghz-ff: private FLAT_PARTITION_NETLIST := $(GRADE_PORT_LAYOUT)/final.v
flat-1ghz-ss flat-1ghz-ff: private FLAT_PARTITION_SPEF := $(GRADE_PORT_LAYOUT)/final.spef

flat-1ghz-ss: $(GRADE_TOP_SDC) $(GRADE_TOP_LAYOUT)/final.odb $(GRADE_PORT_LAYOUT)/final.odb
	$(call flat_corner,ss,SS)

flat-1ghz-ff: $(GRADE_TOP_SDC) $(GRADE_TOP_LAYOUT)/final.odb $(GRADE_PORT_LAYOUT)/final.odb
	$(call flat_corner,ff,FF)

flat-1ghz:
	$(MAKE) flat-1ghz-ss; ss=$$?; $(MAKE) flat-1ghz-ff; test $$ss -eq 0 -a $$? -eq 0

# gate-level checks on the stitched and synthesized netlists of the grade
GRADE_GATECHECK := build/gatecheck_1ghz
GRADE_STITCHED = PORT_STITCHED=$(GRADE_PORT_LAYOUT)/6_stitch.v PORT_CHAINS=$(GRADE_PORT_LAYOUT)/6_stitch.chains
GRADE_SYNTHESIZED = PORT_SYNTHESIZED=$(GRADE_PORT_LAYOUT)/1_synth.v TOP_SYNTHESIZED=$(GRADE_TOP_LAYOUT)/1_synth.v

scan-shift-port-1ghz: $(GRADE_PORT_LAYOUT)/6_stitch.odb
	$(MAKE) --assume-old=$(PORT)/6_stitch.odb scan-shift-port GATECHECK=$(GRADE_GATECHECK) $(GRADE_STITCHED)

scan-shift-top-1ghz: $(GRADE_PORT_LAYOUT)/6_stitch.odb $(GRADE_TOP_LAYOUT)/6_stitch.odb
	$(MAKE) scan-shift-top GATECHECK=$(GRADE_GATECHECK) $(GRADE_STITCHED) \
	  TOP_STITCHED=$(GRADE_TOP_LAYOUT)/6_stitch.v TOP_CHAINS=$(GRADE_TOP_LAYOUT)/6_stitch.chains

xcheck-port-1ghz: $(GRADE_PORT_LAYOUT)/1_synth.v
	$(MAKE) --assume-old=$(PORT)/1_synth.v xcheck-port GATECHECK=$(GRADE_GATECHECK) $(GRADE_SYNTHESIZED)

xcheck-top-1ghz: $(GRADE_PORT_LAYOUT)/1_synth.v $(GRADE_TOP_LAYOUT)/1_synth.v
	$(MAKE) --assume-old=$(PORT)/1_synth.v --assume-old=$(TOP)/1_synth.v xcheck-top GATECHECK=$(GRADE_GATECHECK) \
	  $(GRADE_SYNTHESIZED)

# floorplan of the placed grade, on A0's outline
check-floorplan-1ghz: $(GRADE_PORT_LAYOUT)/7_dpl.odb $(GRADE_TOP_LAYOUT)/7_dpl.odb
	python3 scripts/check_floorplan.py --def $(GRADE_PORT_LAYOUT)/7_dpl.def --settings flow/vdfe_port_1ghz.cfg.tcl \
	  $(KIT_LEF); \
	  port=$$?; \
	  python3 scripts/check_floorplan.py --def $(GRADE_TOP_LAYOUT)/7_dpl.def --settings flow/vdfe_top_1ghz.cfg.tcl \
	  $(KIT_LEF) $(GRADE_PORT_LAYOUT)/vdfe_port.lef; \
	  test $$port -eq 0 -a $$? -eq 0

# figures that sign-off does not measure
slvt-share-1ghz: $(GRADE_TOP_LAYOUT)/final.odb $(GRADE_PORT_LAYOUT)/final.odb
	python3 scripts/slvt_share.py $(GRADE_TOP_LAYOUT)/final.def --block vdfe_port=$(GRADE_PORT_LAYOUT)/final.def

hold-buffers-top-1ghz: $(GRADE_TOP_LAYOUT)/final.odb
	python3 scripts/hold_buffers.py $(GRADE_TOP_LAYOUT)/final.def --limit 4 \
	  $(addprefix --lef ,$(KIT_LEF) $(GRADE_PORT_LAYOUT)/vdfe_port.lef)

# the IR feed points of the grade's top are those of A0's grid, which the grade keeps; the files' first lines name
# the layout that each was written from
check-power-sources-1ghz: $(GRADE_TOP_LAYOUT)/7_dpl.odb scripts/power_sources.py
	mkdir -p build/power_sources_1ghz
	python3 scripts/power_sources.py $(GRADE_TOP_LAYOUT)/7_dpl.def build/power_sources_1ghz/sources.toml
	grep -v '^#' $(POWER_SOURCES) > build/power_sources_1ghz/committed.points
	grep -v '^#' build/power_sources_1ghz/sources.toml > build/power_sources_1ghz/grade.points
	cmp -s build/power_sources_1ghz/committed.points build/power_sources_1ghz/grade.points \
	  || { echo "power sources: FAIL: $(POWER_SOURCES) is not the grade's grid"; exit 1; }
	@echo "power sources: PASS: $(POWER_SOURCES) matches the grade's grid"

# latency and idle power from the workload at the grade's clock, on the netlists and parasitics of the grade's
# sign-off runs
GRADE_IDLE_INPUTS = IDLE_POWER=build/idle_power_1ghz \
  IDLE_BENCH_LOG='build/signoff/vdfe_top_1ghz/bench/run.test=workload.log' \
  IDLE_NETLISTS='build/signoff/vdfe_port_1ghz/layout/final.v build/signoff/vdfe_top_1ghz/layout/final.v' \
  IDLE_PORT_SPEF=build/signoff/vdfe_port_1ghz/parasitics/SS.spef \
  IDLE_TOP_SPEF=build/signoff/vdfe_top_1ghz/parasitics/SS.spef IDLE_SDC=$(GRADE_TOP_SDC) \
  IDLE_LIMITS=signoff/vdfe_port_1ghz.limits.toml IDLE_PLUSARGS=+period_ns=$(GRADE_PERIOD_NS)

idle-power-1ghz: $(GRADE_TOP_SDC)
	$(MAKE) idle-power $(GRADE_IDLE_INPUTS)

latency-1ghz:
	$(MAKE) latency $(GRADE_IDLE_INPUTS)

# the grade's constraints against its locked limits before routing, as for A0
early-port-1ghz: $(GRADE_PORT_LAYOUT)/6_stitch.odb
	signoff run signoff/vdfe_port_1ghz.toml --early $(GRADE_PORT_LAYOUT)/6_stitch.def -j $(THREADS) \
	  --out $(SIGNOFF_CI)/early_port_1ghz

early-top-1ghz: $(GRADE_TOP_LAYOUT)/1_synth.v $(GRADE_PORT_LAYOUT)/vdfe_port_tt.lib $(GRADE_PORT_LAYOUT)/vdfe_port_ff.lib
	signoff run signoff/vdfe_top_1ghz.toml --early $< -j $(THREADS) --out $(SIGNOFF_CI)/early_top_1ghz

# every own check of the grade, each also after a failure of another
grade-checks:
	$(MAKE) -k flat-1ghz scan-shift-port-1ghz scan-shift-top-1ghz xcheck-port-1ghz xcheck-top-1ghz \
	  check-floorplan-1ghz slvt-share-1ghz latency-1ghz idle-power-1ghz hold-buffers-top-1ghz \
	  check-power-sources-1ghz check-handoff-1ghz

.PHONY: early-port-1ghz early-top-1ghz flat-1ghz flat-1ghz-ss flat-1ghz-ff scan-shift-port-1ghz scan-shift-top-1ghz xcheck-port-1ghz \
  xcheck-top-1ghz check-floorplan-1ghz slvt-share-1ghz hold-buffers-top-1ghz check-power-sources-1ghz \
  idle-power-1ghz latency-1ghz grade-checks
