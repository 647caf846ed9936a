# B1 stepping: the B0 own checks of the top on the B1 layout
# B1 places B0's partition unchanged, so the partition's checks are those of B0. The B0 rules run again in a second
# make with the B1 top and output folders of their own.
B1_TOP_LAYOUT := B0_TOP_LAYOUT=$(TOP_B1)
B1_LEF_ARGUMENTS = $(addprefix --lef ,$(KIT_LEF) $(PORT_B0)/vdfe_port.lef)

# flat timing under the B0 constraints
flat-b1:
	$(MAKE) flat-b0 $(B1_TOP_LAYOUT) B0_FLAT=build/flat_b1

# gate-level checks with the B0 partition netlist
scan-shift-top-b1:
	$(MAKE) scan-shift-top-b0 $(B1_TOP_LAYOUT) B0_GATECHECK=build/gatecheck_b1

xcheck-top-b1:
	$(MAKE) xcheck-top-b0 $(B1_TOP_LAYOUT) B0_GATECHECK=build/gatecheck_b1

# figures that sign-off does not measure
slvt-share-b1:
	$(MAKE) slvt-share-b0 $(B1_TOP_LAYOUT)

# the B0 top is the start of the hold-cell, moved-instance and frozen-layout figures, so these rules are B1's own
hold-buffers-top-b1: $(TOP_B1)/final.def $(TOP_B0)/final.def
	python3 scripts/hold_buffers.py $< --start $(TOP_B0)/final.def $(B1_LEF_ARGUMENTS)

# the top's ECO is held to the same 3% of moved instances as a partition's
eco-counts-b1: $(TOP_B1)/final.def $(TOP_B0)/final.def
	python3 scripts/eco_counts.py $< --start $(TOP_B0)/final.def --level top --limit 3 $(B1_LEF_ARGUMENTS)

check-frozen-b1: $(TOP_B1)/final.def $(TOP_B0)/final.def
	python3 scripts/check_frozen.py $< --start $(TOP_B0)/final.def $(B1_LEF_ARGUMENTS)

# latency and idle power from the workload on the netlists and parasitics of the B1 sign-off run, with B0's
# partition run
B1_IDLE_INPUTS = B0_IDLE_POWER=build/idle_power_b1 \
  B0_IDLE_NETLISTS='build/signoff/vdfe_port_b0/layout/final.v build/signoff/vdfe_top_b1/layout/final.v' \
  B0_IDLE_PORT_SPEF=build/signoff/vdfe_port_b0/parasitics/SS.spef \
  B0_IDLE_TOP_SPEF=build/signoff/vdfe_top_b1/parasitics/SS.spef \
  IDLE_BENCH_LOG='build/signoff/vdfe_top_b1/bench/run.test=workload.log' IDLE_SDC=$(TOP_B0_SDC)

idle-power-b1: $(TOP_B0_SDC)
	$(MAKE) idle-power-b0 $(B1_IDLE_INPUTS)

latency-b1:
	$(MAKE) latency-b0 $(B1_IDLE_INPUTS)

# every own check of B1, each also after a failure of another
b1-checks:
	$(MAKE) -k flat-b1 scan-shift-top-b1 xcheck-top-b1 slvt-share-b1 hold-buffers-top-b1 eco-counts-b1 \
	  check-frozen-b1 latency-b1 idle-power-b1

.PHONY: flat-b1 scan-shift-top-b1 xcheck-top-b1 slvt-share-b1 hold-buffers-top-b1 eco-counts-b1 check-frozen-b1 \
  idle-power-b1 latency-b1 b1-checks
