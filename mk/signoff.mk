SIGNOFF_CI := build/signoff_ci

# testbench on the RTL
# the figures are judged even when a run fails, and the target fails if either does
bench:
	signoff run signoff/vdfe_top.toml --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_CI)/bench; \
	  runs=$$?; \
	  python3 scripts/bench_figures.py '$(SIGNOFF_CI)/bench/bench/run.test=workload.log'; \
	  test $$runs -eq 0 -a $$? -eq 0

mutants:
	signoff run signoff/vdfe_top.toml --only mutants -j $(THREADS) --out $(SIGNOFF_CI)/mutants

coverage:
	signoff run signoff/vdfe_top.toml --only coverage -j $(THREADS) --out $(SIGNOFF_CI)/coverage

# constraints and taps before routing
early-port: build/vdfe_port/6_stitch.odb
	signoff run signoff/vdfe_port.toml --early build/vdfe_port/6_stitch.def -j $(THREADS) --out $(SIGNOFF_CI)/early_port

# the top's corners read every timing view of the partition
early-top: build/vdfe_top/1_synth.v build/vdfe_port/vdfe_port_tt.lib build/vdfe_port/vdfe_port_ff.lib
	signoff run signoff/vdfe_top.toml --early $< -j $(THREADS) --out $(SIGNOFF_CI)/early_top

# figures that sign-off does not measure
slvt-share: build/vdfe_top/final.def build/vdfe_port/final.def
	python3 scripts/slvt_share.py build/vdfe_top/final.def --block vdfe_port=build/vdfe_port/final.def

# IR feed points of the top, written from its power grid; power-sources commits them, and the check holds the
# committed ones to the grid
POWER_SOURCES ?= signoff/vdfe_top.sources.toml
build/power_sources/sources.toml: build/vdfe_top/7_dpl.odb scripts/power_sources.py
	mkdir -p $(@D)
	python3 scripts/power_sources.py build/vdfe_top/7_dpl.def $@

power-sources: build/power_sources/sources.toml
	cp $< $(POWER_SOURCES)

check-power-sources: build/power_sources/sources.toml
	diff -q $(POWER_SOURCES) $< >/dev/null \
	  || { echo "power sources: FAIL: $(POWER_SOURCES) is not the grid's, run make power-sources"; exit 1; }
	@echo "power sources: PASS: $(POWER_SOURCES) matches the grid"

# power of the flat design in the workload's two windows, from the sign-off runs of both levels and the top's bench
# the ratio is judged at SS with the parasitics that sign-off extracted for that corner, and TT is printed beside it
IDLE_POWER := build/idle_power
IDLE_BENCH_LOG ?= build/signoff/vdfe_top/bench/run.test=workload.log
IDLE_NETLISTS ?= build/signoff/vdfe_port/layout/final.v build/signoff/vdfe_top/layout/final.v
IDLE_PORT_SPEF ?= build/signoff/vdfe_port/parasitics/SS.spef
IDLE_TOP_SPEF ?= build/signoff/vdfe_top/parasitics/SS.spef
IDLE_PORT_TYPICAL_SPEF ?= $(dir $(IDLE_PORT_SPEF))TT.spef
IDLE_TOP_TYPICAL_SPEF ?= $(dir $(IDLE_TOP_SPEF))TT.spef
IDLE_SDC ?= constraints/vdfe_top.func.sdc
IDLE_LIMITS ?= signoff/vdfe_port.limits.toml
# the bench's own dsp_clk period, unless a grade gives another
IDLE_PLUSARGS ?=

# fill, decap and tap cells have neither function nor simulation model, so the simulated copy leaves them out
$(IDLE_POWER)/workload.vcd: $(GATE_MODELS) $(IDLE_NETLISTS) tb/vdfe_tb.sv scripts/idle_power_dump.sv
	mkdir -p $(@D)
	for netlist in $(IDLE_NETLISTS); do \
	  sed -E '/^\s*(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+ \w+ \(\);$$/d' $$netlist || exit 1; \
	done > $(IDLE_POWER)/netlist.v
	windows=$$(python3 scripts/idle_power.py --plusargs '$(IDLE_BENCH_LOG)') && \
	  $(call gate_simulate,idle_power_dump,$(GATE_MODELS) $(IDLE_POWER)/netlist.v tb/vdfe_tb.sv \
	    scripts/idle_power_dump.sv +test=workload $(IDLE_PLUSARGS) +dump=$@ $$windows) > $(IDLE_POWER)/workload.log 2>&1 \
	  || { tail -20 $(IDLE_POWER)/workload.log; rm -f $@; exit 1; }

idle-power: $(IDLE_POWER)/workload.vcd
	python3 scripts/idle_power.py --log $(IDLE_POWER)/workload.log --vcd $< --scope idle_power_dump/bench/dut \
	  $(foreach netlist,$(IDLE_NETLISTS),--netlist $(netlist)) --sdc $(IDLE_SDC) \
	  $(foreach library,$(filter-out $(NLDM)/fakeram%,$(KIT_LIBERTY)),--liberty $(library)) \
	  $(foreach library,$(filter $(NLDM)/fakeram%,$(KIT_LIBERTY)),--macro-liberty $(library)) \
	  --spef $(IDLE_TOP_SPEF) $(foreach port,0 1 2 3 4 5 6 7,--spef-path u_port$(port)=$(IDLE_PORT_SPEF)) \
	  $(foreach library,$(filter-out $(NLDM)/fakeram%,$(KIT_LIBERTY_TYPICAL)),--typical-liberty $(library)) \
	  --typical-spef $(IDLE_TOP_TYPICAL_SPEF) \
	  $(foreach port,0 1 2 3 4 5 6 7,--typical-spef-path u_port$(port)=$(IDLE_PORT_TYPICAL_SPEF)) \
	  --limits $(IDLE_LIMITS) --jobs $(THREADS) --out $(IDLE_POWER)

.PHONY: bench mutants coverage early-port early-top slvt-share power-sources check-power-sources idle-power
