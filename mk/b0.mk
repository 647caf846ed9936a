# B0 stepping
# B0 is an ECO on the routed A0 databases; its constraints are the A0 files with the patches of eco/ applied to a copy
B0 := build/b0
B0_SDC_FILES := $(addprefix $(B0)/constraints/,vdfe_port.func.sdc vdfe_port.shift.sdc vdfe_top.func.sdc \
  vdfe_top.shift.sdc)

$(B0_SDC_FILES) &: $(wildcard constraints/*.sdc) eco/constraints.patch
	rm -rf $(B0)/constraints
	mkdir -p $(B0)
	cp -r constraints $(B0)/constraints
	patch -s -p1 -d $(B0) < eco/constraints.patch

b0-constraints: $(B0_SDC_FILES)

.PHONY: b0-constraints

# B0 databases, built by the Makefile's B0 rules
PORT_B0 := build/vdfe_port_b0
TOP_B0 := build/vdfe_top_b0
PORT_B0_SDC := $(B0)/constraints/vdfe_port.func.sdc
TOP_B0_SDC := $(B0)/constraints/vdfe_top.func.sdc
PORT_B0_VIEWS := $(PORT_B0)/vdfe_port.lef $(PORT_B0)/vdfe_port_ss.lib $(PORT_B0)/vdfe_port_tt.lib \
  $(PORT_B0)/vdfe_port_ff.lib
TOP_B0_VIEWS := $(TOP_B0)/vdfe_top.lef $(TOP_B0)/vdfe_top_ss.lib $(TOP_B0)/vdfe_top_tt.lib $(TOP_B0)/vdfe_top_ff.lib

# equivalence of each B0 netlist with the frozen A0 netlist of its level
# no input is held, so the scan paths are proved too
# a changed copy of a netlist runs through the same rule with both variables set
PORT_B0_PROOF ?= $(PORT_B0)/proof
PORT_B0_PROOF_NETLIST ?= $(PORT_B0)/final.v
TOP_B0_PROOF ?= $(TOP_B0)/proof
TOP_B0_PROOF_NETLIST ?= $(TOP_B0)/final.v

$(PORT_B0_PROOF)/pass: build/vdfe_port/final.v $(PORT_B0_PROOF_NETLIST) $(prove_netlists_inputs)
	$(call prove_netlists,$(@D),build/vdfe_port/final.v,$(PORT_B0_PROOF_NETLIST),dsp_clk)
	touch $@

# the partition is a box here, and its A0 and B0 views have the same pins
$(TOP_B0_PROOF)/pass: build/vdfe_top/final.v $(TOP_B0_PROOF_NETLIST) $(PORT_B0)/vdfe_port_ss.lib \
  $(prove_netlists_inputs)
	$(call prove_netlists,$(@D),build/vdfe_top/final.v,$(TOP_B0_PROOF_NETLIST),dsp_clk mgmt_clk)
	touch $@

prove-port-b0: $(PORT_B0_PROOF)/pass
prove-top-b0: $(TOP_B0_PROOF)/pass

.PHONY: prove-port-b0 prove-top-b0
