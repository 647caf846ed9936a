# B0 stepping: the project's own checks on the ECO databases
# every target takes its layouts from these variables, so that the same checks can be run on the A0 folders
B0_PORT_LAYOUT ?= build/vdfe_port_b0
B0_TOP_LAYOUT ?= build/vdfe_top_b0
B0_FLAT_SDC := build/b0/constraints/vdfe_top.func.sdc

# flat timing under the B0 constraints, with the budgets of A0
B0_FLAT := build/flat_b0
flat-b0-ss flat-b0-ff: private FLAT := $(B0_FLAT)
flat-b0-ss flat-b0-ff: private TOP_SDC := $(B0_FLAT_SDC)
flat-b0-ss flat-b0-ff: private FLAT_TOP_NETLIST := $(B0_TOP_LAYOUT)/final.v
flat-b0-ss flat-b0-ff: private FLAT_TOP_SPEF := $(B0_TOP_LAYOUT)/final.spef
flat-b0-ss flat-b0-ff: private FLAT_PARTITION_NETLIST := $(B0_PORT_LAYOUT)/final.v
flat-b0-ss flat-b0-ff: private FLAT_PARTITION_SPEF := $(B0_PORT_LAYOUT)/final.spef

flat-b0-ss: $(B0_FLAT_SDC) $(B0_TOP_LAYOUT)/final.v $(B0_PORT_LAYOUT)/final.v
	$(call flat_corner,ss,SS)

flat-b0-ff: $(B0_FLAT_SDC) $(B0_TOP_LAYOUT)/final.v $(B0_PORT_LAYOUT)/final.v
	$(call flat_corner,ff,FF)

flat-b0:
	$(MAKE) flat-b0-ss; ss=$$?; $(MAKE) flat-b0-ff; test $$ss -eq 0 -a $$? -eq 0

# gate-level checks on the routed netlists
# fill, decap and tap cells have no simulation model, so the simulated copy leaves them out; the scan chains are
# those that A0 stitched, which the ECO keeps
B0_GATECHECK := build/gatecheck_b0
B0_PORT_NETLIST := $(B0_GATECHECK)/$(notdir $(B0_PORT_LAYOUT)).v
B0_TOP_NETLIST := $(B0_GATECHECK)/$(notdir $(B0_TOP_LAYOUT)).v

$(B0_PORT_NETLIST): $(B0_PORT_LAYOUT)/final.v
$(B0_TOP_NETLIST): $(B0_TOP_LAYOUT)/final.v
$(B0_PORT_NETLIST) $(B0_TOP_NETLIST):
	mkdir -p $(@D)
	sed -E '/^\s*(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+ \w+ \(\);$$/d' $< > $@

# the A0 rules are reused with B0 inputs; --assume-old keeps them from rebuilding the A0 stages they name
scan-shift-port-b0: $(B0_PORT_NETLIST)
	$(MAKE) --assume-old=$(PORT)/6_stitch.odb scan-shift-port GATECHECK=$(B0_GATECHECK) PORT_STITCHED=$<

scan-shift-top-b0: $(B0_TOP_NETLIST) $(B0_PORT_NETLIST)
	$(MAKE) scan-shift-top GATECHECK=$(B0_GATECHECK) TOP_STITCHED=$(B0_TOP_NETLIST) PORT_STITCHED=$(B0_PORT_NETLIST)

xcheck-port-b0: $(B0_PORT_NETLIST)
	$(MAKE) --assume-old=$(PORT)/1_synth.v xcheck-port GATECHECK=$(B0_GATECHECK) PORT_SYNTHESIZED=$<

xcheck-top-b0: $(B0_TOP_NETLIST) $(B0_PORT_NETLIST)
	$(MAKE) --assume-old=$(PORT)/1_synth.v --assume-old=$(TOP)/1_synth.v xcheck-top GATECHECK=$(B0_GATECHECK) \
	  TOP_SYNTHESIZED=$(B0_TOP_NETLIST) PORT_SYNTHESIZED=$(B0_PORT_NETLIST)

# figures that sign-off does not measure
slvt-share-b0: $(B0_TOP_LAYOUT)/final.def $(B0_PORT_LAYOUT)/final.def
	python3 scripts/slvt_share.py $(B0_TOP_LAYOUT)/final.def --block vdfe_port=$(B0_PORT_LAYOUT)/final.def

PORT_LEF_ARGUMENTS = $(addprefix --lef ,$(KIT_LEF))
TOP_LEF_ARGUMENTS = $(addprefix --lef ,$(KIT_LEF) $(PORT_VIEWS_LEF))

hold-buffers-port: $(B0_PORT_LAYOUT)/final.def build/vdfe_port/final.def
	python3 scripts/hold_buffers.py $< --start $(PORT)/final.def $(PORT_LEF_ARGUMENTS)

hold-buffers-top: $(B0_TOP_LAYOUT)/final.def build/vdfe_top/final.def
	python3 scripts/hold_buffers.py $< --start $(TOP)/final.def $(TOP_LEF_ARGUMENTS)

# the A0 top's own hold cells, held under 4% of its cell area
hold-buffers-top-a0: build/vdfe_top/final.def
	python3 scripts/hold_buffers.py $< --limit 4 $(TOP_LEF_ARGUMENTS)

# the bound on moved instances is the partition's; the top's counts are reported only
eco-counts: $(B0_PORT_LAYOUT)/final.def $(B0_TOP_LAYOUT)/final.def build/vdfe_port/final.def \
  build/vdfe_top/final.def
	python3 scripts/eco_counts.py $(B0_PORT_LAYOUT)/final.def --start $(PORT)/final.def --level partition \
	  $(PORT_LEF_ARGUMENTS); \
	  port=$$?; \
	  python3 scripts/eco_counts.py $(B0_TOP_LAYOUT)/final.def --start $(TOP)/final.def --level top \
	  $(TOP_LEF_ARGUMENTS); \
	  test $$port -eq 0 -a $$? -eq 0

check-frozen: $(B0_PORT_LAYOUT)/final.def $(B0_TOP_LAYOUT)/final.def build/vdfe_port/final.def \
  build/vdfe_top/final.def
	python3 scripts/check_frozen.py $(B0_PORT_LAYOUT)/final.def --start $(PORT)/final.def $(PORT_LEF_ARGUMENTS); \
	  port=$$?; \
	  python3 scripts/check_frozen.py $(B0_TOP_LAYOUT)/final.def --start $(TOP)/final.def $(TOP_LEF_ARGUMENTS); \
	  test $$port -eq 0 -a $$? -eq 0

# latency and idle power from the workload on the routed netlists of both levels
# the idle power rule runs the simulation, whose log holds the bench's figures; the B0 run reads the netlists and
# parasitics of the B0 sign-off runs into a folder of its own
# the dump is made by a second make because IDLE_POWER is set only after this file is read
latency:
	$(MAKE) $(IDLE_POWER)/workload.vcd
	python3 scripts/bench_figures.py $(IDLE_POWER)/workload.log

B0_IDLE_POWER := build/idle_power_b0
B0_IDLE_NETLISTS ?= build/signoff/vdfe_port_b0/layout/final.v build/signoff/vdfe_top_b0/layout/final.v
B0_IDLE_PORT_SPEF ?= build/signoff/vdfe_port_b0/parasitics/SS.spef
B0_IDLE_TOP_SPEF ?= build/signoff/vdfe_top_b0/parasitics/SS.spef
B0_IDLE_INPUTS = IDLE_POWER=$(B0_IDLE_POWER) IDLE_NETLISTS='$(B0_IDLE_NETLISTS)' \
  IDLE_PORT_SPEF=$(B0_IDLE_PORT_SPEF) IDLE_TOP_SPEF=$(B0_IDLE_TOP_SPEF) IDLE_LIMITS=signoff/vdfe_port_b0.limits.toml

idle-power-b0:
	$(MAKE) idle-power $(B0_IDLE_INPUTS)

latency-b0:
	$(MAKE) latency $(B0_IDLE_INPUTS)

# every own check of B0, each also after a failure of another
b0-checks:
	$(MAKE) -k flat-b0 scan-shift-port-b0 scan-shift-top-b0 xcheck-port-b0 xcheck-top-b0 slvt-share-b0 \
	  hold-buffers-port hold-buffers-top eco-counts check-frozen latency-b0 idle-power-b0

.PHONY: flat-b0 flat-b0-ss flat-b0-ff scan-shift-port-b0 scan-shift-top-b0 xcheck-port-b0 xcheck-top-b0 \
  slvt-share-b0 hold-buffers-port hold-buffers-top hold-buffers-top-a0 eco-counts check-frozen latency idle-power-b0 \
  latency-b0 b0-checks
