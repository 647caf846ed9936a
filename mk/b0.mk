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

# B0 databases
# this file is read ahead of the Makefile's own variables, so prerequisites name their files here and only recipes
# and target variables use the kit lists
PORT_B0 := build/vdfe_port_b0
TOP_B0 := build/vdfe_top_b0
PORT_B0_SDC := $(B0)/constraints/vdfe_port.func.sdc
TOP_B0_SDC := $(B0)/constraints/vdfe_top.func.sdc
PORT_B0_VIEWS := $(PORT_B0)/vdfe_port.lef $(PORT_B0)/vdfe_port_ss.lib $(PORT_B0)/vdfe_port_tt.lib \
  $(PORT_B0)/vdfe_port_ff.lib
TOP_B0_VIEWS := $(TOP_B0)/vdfe_top.lef $(TOP_B0)/vdfe_top_ss.lib $(TOP_B0)/vdfe_top_tt.lib $(TOP_B0)/vdfe_top_ff.lib

$(PORT_B0)/%: DESIGN = vdfe_port
$(PORT_B0)/%: SDC = $(PORT_B0_SDC)
$(PORT_B0)/%: SETTINGS = flow/vdfe_port.cfg.tcl
$(PORT_B0)/%: LIBERTY = $(KIT_LIBERTY)
$(PORT_B0)/%: LEF_FILES = $(KIT_LEF)
$(TOP_B0)/%: DESIGN = vdfe_top
$(TOP_B0)/%: SDC = $(TOP_B0_SDC)
$(TOP_B0)/%: SETTINGS = flow/vdfe_top.cfg.tcl
$(TOP_B0)/%: LIBERTY = $(KIT_LIBERTY) $(PORT_B0)/vdfe_port_ss.lib
$(TOP_B0)/%: LEF_FILES = $(KIT_LEF) $(PORT_B0)/vdfe_port.lef

# the A0 parasitics come with the A0 database
build/vdfe_port/final.spef build/vdfe_top/final.spef: %.spef: %.odb ;

# ECO on the routed A0 database, timed at the slow and the fast corner together
define b0_eco
$(1)/eco.hash: build/$(2)/final.odb build/$(2)/final.spef tools/stage.tcl flow/common.tcl flow/eco.tcl \
  flow/eco_$(2).cfg.tcl flow/$(2).cfg.tcl $(3) FORCE
	$$(call hash)
$(1)/final.odb: $(1)/eco.hash
	$$(call layout,eco,build/$(2)/final.odb,$(1)/final.def,$(1)/final.v,$(1)/eco)
$(1)/final.spef $(1)/final.def $(1)/final.v: $(1)/final.odb ;
endef

# views of a B0 level, one corner a session as for A0
define b0_views
$(1)/views.hash: $(1)/final.odb $(1)/final.spef tools/stage.tcl flow/common.tcl flow/abstract.tcl \
  flow/timing_view.tcl $(3) FORCE
	$$(call hash)
$(1)/$(2).lef: $(1)/views.hash
	$$(call layout,abstract,$(1)/final.odb)
$(1)/$(2)_ss.lib $(1)/$(2)_tt.lib $(1)/$(2)_ff.lib: $(1)/views.hash
	$$(call layout,timing_view,$(1)/final.odb)
endef

define b0_gds
$(1)/final.gds: $(1)/final.odb scripts/def2gds.py $(2)
	$$(PYTHON) scripts/def2gds.py --def $(1)/final.def --out $$@ $$(foreach lef,$$(LEF_FILES),--lef $$(lef)) \
	  $$(foreach gds,$$(KIT_GDS) $(2),--gds $$(gds)) --layers $$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  > $(1)/final_gds.log 2>&1 || { tail -20 $(1)/final_gds.log; exit 1; }
endef

$(eval $(call b0_eco,$(PORT_B0),vdfe_port,$(PORT_B0_SDC)))
$(PORT_B0)/final.odb: private LIBERTY_FAST = $(KIT_LIBERTY_FAST)
$(eval $(call b0_views,$(PORT_B0),vdfe_port,$(PORT_B0_SDC)))
$(PORT_B0)/vdfe_port_tt.lib: LIBERTY = $(KIT_LIBERTY_TYPICAL)
$(PORT_B0)/vdfe_port_ff.lib: LIBERTY = $(KIT_LIBERTY_FAST)
$(eval $(call b0_gds,$(PORT_B0)))

# the B0 top reads the B0 partition's views
$(eval $(call b0_eco,$(TOP_B0),vdfe_top,$(TOP_B0_SDC) $(PORT_B0_VIEWS)))
$(TOP_B0)/final.odb: private LIBERTY_FAST = $(KIT_LIBERTY_FAST) $(PORT_B0)/vdfe_port_ff.lib
$(eval $(call b0_views,$(TOP_B0),vdfe_top,$(TOP_B0_SDC) $(PORT_B0_VIEWS)))
$(TOP_B0)/vdfe_top_tt.lib: LIBERTY = $(KIT_LIBERTY_TYPICAL) $(PORT_B0)/vdfe_port_tt.lib
$(TOP_B0)/vdfe_top_ff.lib: LIBERTY = $(KIT_LIBERTY_FAST) $(PORT_B0)/vdfe_port_ff.lib
$(eval $(call b0_gds,$(TOP_B0),$(PORT_B0)/final.gds))

eco-port: $(PORT_B0)/final.odb
views-port-b0: $(PORT_B0_VIEWS)
gds-port-b0: $(PORT_B0)/final.gds
eco-top: $(TOP_B0)/final.odb
views-top-b0: $(TOP_B0_VIEWS)
gds-top-b0: $(TOP_B0)/final.gds

.PHONY: eco-port views-port-b0 gds-port-b0 eco-top views-top-b0 gds-top-b0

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
