THREADS ?= 4

# synthesis
synthesize = gatesyn tools/synth.tcl > $(@D)/1_synth.log 2>&1 \
  || { tail -20 $(@D)/1_synth.log; exit 1; }

# layout stages: laypnr runs the OpenROAD scripts of flow/ through stage.tcl, which names the checks that end them
# --no-guess stops a stage at a constraint that matches nothing and at anything dropped or taken by default
# the log takes the name of the output, or of the fifth argument
layout = FLOW_STAGE=$(1) FLOW_INPUT=$(2) FLOW_OUTPUT=$@ $(if $(3),FLOW_DEF=$(3)) $(if $(4),FLOW_NETLIST=$(4)) \
  $(if $(LIBERTY_FAST),LIBERTY_FAST='$(LIBERTY_FAST)') \
  laypnr --no-guess -threads $(LAYOUT_THREADS) -no_splash -exit tools/stage.tcl > $(or $(5),$(basename $@)).log 2>&1 \
  || { tail -20 $(or $(5),$(basename $@)).log; exit 1; }

# equivalence
prove_inputs := tools/eqcheck_job.py

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with its inputs below
define prove
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top $(DESIGN) $(foreach library,$(LIBERTY),--lib $(library)) --remove-port scan_out \
	  -o $(1)/in/reference.v $(RTL_FILES) > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	cp -r $(2) $(1)/in/stages
	python3 tools/eqcheck_job.py --design $(DESIGN) --netlist $(3) --folder $(1) \
	  --clocks $(4) --constants $(5) --threads $(THREADS) $(LIBERTY)
	cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
endef

# equivalence of a netlist with an earlier netlist of the same level, run like prove
prove_netlists_inputs := tools/eqcheck_netlists.py

define prove_netlists
	rm -rf $(1) && mkdir -p $(1)/in
	python3 tools/eqcheck_netlists.py --design $(DESIGN) --reference $(2) --netlist $(3) --folder $(1) \
	  $(foreach clock,$(4),--clock $(clock)) --threads $(THREADS) $(LIBERTY)
	cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
endef

# points of a passed proof, from its report: outputs, box pins and the pins of registers and clock gates, the
# registers of the netlist and the wall time in eqcheck; the line is kept beside the report
prove_points_line = if .verdict != "EQUIVALENT" or .exit_code != 0 or .comparison.compare_points_compared == null \
  then error("no pass in the report") else "\(.verdict): \(.comparison.compare_points_compared) points proved " + \
  "(\(.counted.outputs_compared) outputs, \(.counted.box_pins_compared) box pins, " + \
  "\(.designs[0].compare_points.sequential_inputs) register and clock gate pins), " + \
  "\(.counted.stores[1]) registers in the netlist, \(.resources.wall_s | floor) s in eqcheck" end

define prove_points
	jq -r '$(prove_points_line)' $(1)/report.json > $(1)/points
	cat $(1)/points
endef
