include tools/tools.mk
include $(wildcard mk/*.mk)

PORT := build/vdfe_port
TOP := build/vdfe_top

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NLDM := $(PLATFORM_DIR)/lib/NLDM
kit_liberty = $(foreach group,AO_LVT INVBUF_LVT OA_LVT SEQ_LVT SIMPLE_LVT AO_SLVT INVBUF_SLVT OA_SLVT SIMPLE_SLVT, \
  $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(1)_nldm_2*.lib*)) \
  $(NLDM)/fakeram7_128x64.lib $(NLDM)/fakeram_256x64.lib
KIT_LIBERTY := $(call kit_liberty,SS)
KIT_LIBERTY_TYPICAL := $(call kit_liberty,TT)
# the SRAMs have one typical view, and a session that times two corners needs a library of its own in each, so the
# fast corner reads a copy under another library name
KIT_LIBERTY_FAST := $(filter-out $(NLDM)/fakeram%,$(call kit_liberty,FF)) \
  $(PORT)/kit/fakeram7_128x64_fast.lib $(PORT)/kit/fakeram_256x64_fast.lib
KIT_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
LIBERTY = $(KIT_LIBERTY)
LEF_FILES = $(KIT_LEF)
export PLATFORM_DIR LIBERTY LEF_FILES THREADS

# every layout stage runs on this many threads wherever it is built, because placement and routing repeat exactly
# only at a fixed count; THREADS sets the checks and simulations alone
LAYOUT_THREADS := 8

# KLayout's Python module draws the GDS and its picture
PYTHON ?= $(or $(PYTHON_EXE),python3)

# sources
# the simulation models of the macros never reach synthesis
design_files = $(if $(wildcard $(1)),$(filter-out rtl/models/%,$(shell jq -r '.files[]' $(1))), \
  rtl/vdfe_pkg.sv $(filter-out rtl/vdfe_pkg.sv,$(wildcard rtl/*.sv)))
PORT_RTL := $(call design_files,designs/vdfe_port.json)
TOP_RTL := $(call design_files,design.json)

# levels
PORT_SDC ?= constraints/vdfe_port.func.sdc
TOP_SDC ?= constraints/vdfe_top.func.sdc
PORT_VIEWS_LEF := $(PORT)/vdfe_port.lef
PORT_VIEWS_LIB := $(PORT)/vdfe_port_ss.lib
$(PORT)/%: DESIGN = vdfe_port
$(PORT)/%: RTL_FILES = $(PORT_RTL)
$(PORT)/%: SDC = $(PORT_SDC)
$(PORT)/%: SETTINGS = flow/vdfe_port.cfg.tcl
$(PORT)/%: LIBERTY = $(KIT_LIBERTY)
$(PORT)/%: LEF_FILES = $(KIT_LEF)
$(TOP)/%: DESIGN = vdfe_top
$(TOP)/%: RTL_FILES = $(TOP_RTL)
$(TOP)/%: SDC = $(TOP_SDC)
$(TOP)/%: SETTINGS = flow/vdfe_top.cfg.tcl
$(TOP)/%: LIBERTY = $(KIT_LIBERTY) $(PORT_VIEWS_LIB)
$(TOP)/%: LEF_FILES = $(KIT_LEF) $(PORT_VIEWS_LEF)
export DESIGN RTL_FILES SDC SETTINGS

$(PORT)/kit/%_fast.lib: $(NLDM)/%.lib
	mkdir -p $(@D)
	sed '1s/^library(\(.*\))/library(\1_fast)/' $< > $@

# a stage is redone when the content of its inputs changes: its hash file is rewritten only then
define hash
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; sha256sum $(filter-out FORCE,$^); } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# a stage that fails leaves no output behind, which make would take for a finished one
.DELETE_ON_ERROR:

FORCE:
.PHONY: FORCE

# synthesis
# PARAMETERS=NUM_TAPS=8 builds another size without touching the RTL's default
$(PORT)/1_synth.hash: $(PORT_RTL) tools/synth.tcl $(PORT_SDC) FORCE
	$(call hash,$(PARAMETERS))
$(PORT)/1_synth.v: $(PORT)/1_synth.hash
	SYNTH_PARAMETERS='$(PARAMETERS)' SYNTH_BLACKBOXES= SYNTH_STAGES=$(PORT)/1_synth.stages \
	SYNTH_CELLS=$(PORT)/1_synth.cells SYNTH_NETLIST=$@ $(synthesize)

# both steppings of both levels to GDS with their views
.DEFAULT_GOAL := all
all: gds-port views-port gds-top views-top gds-port-b0 views-port-b0 gds-top-b0 views-top-b0 gds-port-1ghz \
  views-port-1ghz gds-top-1ghz views-top-1ghz gds-top-b1 views-top-b1

# layout stages
define stages
$(1)/2_floorplan.hash: $(1)/1_synth.v tools/stage.tcl flow/common.tcl flow/floorplan.tcl flow/$(2).cfg.tcl $(3) FORCE
	$$(call hash)
$(1)/2_floorplan.odb: $(1)/2_floorplan.hash
	$$(call layout,floorplan,$(1)/1_synth.v)

$(1)/3_pdn.hash: $(1)/2_floorplan.odb tools/stage.tcl flow/common.tcl flow/pdn.tcl flow/$(2).cfg.tcl $(3) FORCE
	$$(call hash)
$(1)/3_pdn.odb: $(1)/3_pdn.hash
	$$(call layout,pdn,$(1)/2_floorplan.odb)

$(1)/4_scan.hash: $(1)/3_pdn.odb tools/stage.tcl flow/common.tcl flow/scan_swap.tcl flow/$(2).cfg.tcl $(3) FORCE
	$$(call hash)
$(1)/4_scan.odb: $(1)/4_scan.hash
	$$(call layout,scan_swap,$(1)/3_pdn.odb)

$(1)/5_gpl.hash: $(1)/4_scan.odb tools/stage.tcl flow/common.tcl flow/place_global.tcl flow/$(2).cfg.tcl $(3) FORCE
	$$(call hash)
$(1)/5_gpl.odb: $(1)/5_gpl.hash
	$$(call layout,place_global,$(1)/4_scan.odb,$(1)/5_gpl.def)

$(1)/6_stitch.hash: $(1)/5_gpl.odb tools/stage.tcl flow/common.tcl flow/scan_stitch.tcl flow/$(2).cfg.tcl $(3) FORCE
	$$(call hash)
$(1)/6_stitch.odb: $(1)/6_stitch.hash
	$$(call layout,scan_stitch,$(1)/5_gpl.odb,$(1)/6_stitch.def,$(1)/6_stitch.v)

$(1)/7_dpl.hash: $(1)/6_stitch.odb tools/stage.tcl flow/common.tcl flow/place_detail.tcl flow/$(2).cfg.tcl $(3) FORCE
	$$(call hash)
$(1)/7_dpl.odb: $(1)/7_dpl.hash
	$$(call layout,place_detail,$(1)/6_stitch.odb,$(1)/7_dpl.def)
endef
$(eval $(call stages,$(PORT),vdfe_port,$(PORT_SDC)))

# stages from the clock tree on, timed at the slow and the fast corner together
define late_stages
$(1)/8_cts.hash: $(1)/7_dpl.odb tools/stage.tcl flow/common.tcl flow/cts.tcl flow/$(2).cfg.tcl $(3) $(4) FORCE
	$$(call hash)
$(1)/8_cts.odb: $(1)/8_cts.hash
	$$(call layout,cts,$(1)/7_dpl.odb,$(1)/8_cts.def)

$(1)/9_grt.hash: $(1)/8_cts.odb tools/stage.tcl flow/common.tcl flow/route_global.tcl flow/$(2).cfg.tcl $(3) $(4) FORCE
	$$(call hash)
$(1)/9_grt.odb: $(1)/9_grt.hash
	$$(call layout,route_global,$(1)/8_cts.odb,$(1)/9_grt.def)

$(1)/10_drt.hash: $(1)/9_grt.odb tools/stage.tcl flow/common.tcl flow/route_detail.tcl flow/$(2).cfg.tcl $(3) $(4) FORCE
	$$(call hash)
$(1)/10_drt.odb: $(1)/10_drt.hash
	$$(call layout,route_detail,$(1)/9_grt.odb,$(1)/10_drt.def)

$(1)/11_finish.hash: $(1)/10_drt.odb tools/stage.tcl flow/common.tcl flow/finish.tcl flow/$(2).cfg.tcl $(3) $(4) FORCE
	$$(call hash)
$(1)/final.odb: $(1)/11_finish.hash
	$$(call layout,finish,$(1)/10_drt.odb,$(1)/final.def,$(1)/final.v,$(1)/11_finish)

$(1)/8_cts.odb $(1)/9_grt.odb $(1)/10_drt.odb $(1)/final.odb: private LIBERTY_FAST = $(4)

$(1)/layout.png: $(1)/final.gds scripts/gds2png.py
	$(PYTHON) scripts/gds2png.py --gds $$< --out $$@
endef
$(eval $(call late_stages,$(PORT),vdfe_port,$(PORT_SDC),$(KIT_LIBERTY_FAST)))

# GDS of a level, merged with the GDS of the blocks that it places
define gds
$(1)/final.gds: $(1)/final.odb scripts/def2gds.py $(2)
	$(PYTHON) scripts/def2gds.py --def $(1)/final.def --out $$@ $$(foreach lef,$$(LEF_FILES),--lef $$(lef)) \
	  $$(foreach gds,$(KIT_GDS) $(2),--gds $$(gds)) --layers $(PLATFORM_DIR)/KLayout/asap7.lyt > $(1)/final_gds.log 2>&1 \
	  || { tail -20 $(1)/final_gds.log; exit 1; }
endef
$(eval $(call gds,$(PORT)))

# hand-off views of a level: the abstract, and each corner's timing in a session of its own, because with
# several corners loaded the fast view takes the slow delays
define views
$(1)/views.hash: $(1)/final.odb tools/stage.tcl flow/common.tcl flow/abstract.tcl flow/timing_view.tcl $(3) FORCE
	$$(call hash)
$(1)/$(2).lef: $(1)/views.hash
	$$(call layout,abstract,$(1)/final.odb)
$(1)/$(2)_ss.lib $(1)/$(2)_tt.lib $(1)/$(2)_ff.lib: $(1)/views.hash
	$$(call layout,timing_view,$(1)/final.odb)
$(1)/$(2)_tt.lib: LIBERTY = $(KIT_LIBERTY_TYPICAL) $(4)
$(1)/$(2)_ff.lib: LIBERTY = $(KIT_LIBERTY_FAST) $(5)
endef

# partition views for the top
PORT_VIEWS_LIBS := $(PORT)/vdfe_port_ss.lib $(PORT)/vdfe_port_tt.lib $(PORT)/vdfe_port_ff.lib
$(eval $(call views,$(PORT),vdfe_port,$(PORT_SDC) $(KIT_LIBERTY_FAST)))

$(TOP)/1_synth.hash: $(TOP_RTL) tools/synth.tcl $(TOP_SDC) $(PORT_VIEWS_LEF) $(PORT_VIEWS_LIB) FORCE
	$(call hash)
$(TOP)/1_synth.v: $(TOP)/1_synth.hash
	SYNTH_PARAMETERS= SYNTH_BLACKBOXES=vdfe_port SYNTH_STAGES=$(TOP)/1_synth.stages \
	SYNTH_CELLS=$(TOP)/1_synth.cells SYNTH_NETLIST=$@ $(synthesize)

$(eval $(call stages,$(TOP),vdfe_top,$(TOP_SDC) $(PORT_VIEWS_LEF) $(PORT_VIEWS_LIB)))
$(eval $(call late_stages,$(TOP),vdfe_top,$(TOP_SDC) $(PORT_VIEWS_LEF) $(PORT_VIEWS_LIBS),$(KIT_LIBERTY_FAST) $(PORT)/vdfe_port_ff.lib))
$(eval $(call gds,$(TOP),$(PORT)/final.gds))

# top views for chip integration
TOP_VIEWS_LEF := $(TOP)/vdfe_top.lef
TOP_VIEWS_LIBS := $(TOP)/vdfe_top_ss.lib $(TOP)/vdfe_top_tt.lib $(TOP)/vdfe_top_ff.lib
$(eval $(call views,$(TOP),vdfe_top,$(TOP_SDC) $(PORT_VIEWS_LIBS),$(PORT)/vdfe_port_tt.lib,$(PORT)/vdfe_port_ff.lib))

# B0 stepping
# an ECO stage on each routed A0 database, timed at the slow and the fast corner together, then the views and GDS
# as for A0; the B0 top reads the B0 partition's views
build/vdfe_port/final.spef build/vdfe_top/final.spef: %.spef: %.odb ;

define eco_stage
$(1)/eco.hash: build/$(2)/final.odb build/$(2)/final.spef tools/stage.tcl flow/common.tcl flow/eco.tcl \
  flow/eco_$(2).cfg.tcl flow/$(2).cfg.tcl $(3) FORCE
	$$(call hash)
$(1)/final.odb: $(1)/eco.hash
	$$(call layout,eco,build/$(2)/final.odb,$(1)/final.def,$(1)/final.v,$(1)/eco)
$(1)/final.spef $(1)/final.def $(1)/final.v: $(1)/final.odb ;
$(1)/final.odb: private LIBERTY_FAST = $(4)
endef

$(PORT_B0)/%: DESIGN = vdfe_port
$(PORT_B0)/%: SDC = $(PORT_B0_SDC)
$(PORT_B0)/%: SETTINGS = flow/vdfe_port.cfg.tcl
$(PORT_B0)/%: LIBERTY = $(KIT_LIBERTY)
$(PORT_B0)/%: LEF_FILES = $(KIT_LEF)
$(eval $(call eco_stage,$(PORT_B0),vdfe_port,$(PORT_B0_SDC),$(KIT_LIBERTY_FAST)))
$(eval $(call views,$(PORT_B0),vdfe_port,$(PORT_B0_SDC) $(KIT_LIBERTY_FAST)))
$(eval $(call gds,$(PORT_B0)))

$(TOP_B0)/%: DESIGN = vdfe_top
$(TOP_B0)/%: SDC = $(TOP_B0_SDC)
$(TOP_B0)/%: SETTINGS = flow/vdfe_top.cfg.tcl
$(TOP_B0)/%: LIBERTY = $(KIT_LIBERTY) $(PORT_B0)/vdfe_port_ss.lib
$(TOP_B0)/%: LEF_FILES = $(KIT_LEF) $(PORT_B0)/vdfe_port.lef
$(eval $(call eco_stage,$(TOP_B0),vdfe_top,$(TOP_B0_SDC) $(PORT_B0_VIEWS),$(KIT_LIBERTY_FAST) $(PORT_B0)/vdfe_port_ff.lib))
$(eval $(call views,$(TOP_B0),vdfe_top,$(TOP_B0_SDC) $(PORT_B0_VIEWS),$(PORT_B0)/vdfe_port_tt.lib,$(PORT_B0)/vdfe_port_ff.lib))
$(eval $(call gds,$(TOP_B0),$(PORT_B0)/final.gds))

# B1 stepping
# a functional ECO on the routed B0 top: the changed RTL is synthesized at the B0 constraints, the next-state logic
# of the registers whose function changed is copied from that netlist into the B0 database, and the ECO stage places,
# repairs and routes it; the partition is B0's
$(TOP_B1)/%: DESIGN = vdfe_top
$(TOP_B1)/%: RTL_FILES = $(B1_RTL)
$(TOP_B1)/%: SDC = $(TOP_B0_SDC)
$(TOP_B1)/%: SETTINGS = flow/vdfe_top.cfg.tcl
$(TOP_B1)/%: LIBERTY = $(KIT_LIBERTY) $(PORT_B0)/vdfe_port_ss.lib
$(TOP_B1)/%: LEF_FILES = $(KIT_LEF) $(PORT_B0)/vdfe_port.lef

$(TOP_B1)/1_synth.hash: $(B1_RTL) tools/synth.tcl $(TOP_B0_SDC) $(PORT_B0)/vdfe_port.lef $(PORT_B0)/vdfe_port_ss.lib FORCE
	$(call hash)
$(TOP_B1)/1_synth.v: $(TOP_B1)/1_synth.hash
	SYNTH_PARAMETERS= SYNTH_BLACKBOXES=vdfe_port SYNTH_STAGES=$(TOP_B1)/1_synth.stages \
	SYNTH_CELLS=$(TOP_B1)/1_synth.cells SYNTH_NETLIST=$@ $(synthesize)

$(TOP_B1)/patch.tcl: $(TOP_B1)/1_synth.v $(TOP_B0)/final.v scripts/eco_patch.py
	python3 scripts/eco_patch.py --new $< --old $(TOP_B0)/final.v --top vdfe_top \
	  $(foreach register,$(B1_REGISTERS),--register $(register)) \
	  $(foreach library,$(KIT_LIBERTY) $(PORT_B0)/vdfe_port_ss.lib,--liberty $(library)) --out $@

$(TOP_B1)/eco.hash: $(TOP_B0)/final.odb $(TOP_B0)/final.spef $(TOP_B1)/patch.tcl tools/stage.tcl flow/common.tcl \
  flow/eco_logic.tcl flow/eco_vdfe_top_b1.cfg.tcl flow/vdfe_top.cfg.tcl $(TOP_B0_SDC) $(PORT_B0_VIEWS) FORCE
	$(call hash)
$(TOP_B1)/final.odb: $(TOP_B1)/eco.hash
	ECO_PATCH=$(TOP_B1)/patch.tcl $(call layout,eco_logic,$(TOP_B0)/final.odb,$(TOP_B1)/final.def,$(TOP_B1)/final.v,$(TOP_B1)/eco)
$(TOP_B1)/final.spef $(TOP_B1)/final.def $(TOP_B1)/final.v: $(TOP_B1)/final.odb ;
$(TOP_B1)/final.odb: private LIBERTY_FAST = $(KIT_LIBERTY_FAST) $(PORT_B0)/vdfe_port_ff.lib
$(eval $(call views,$(TOP_B1),vdfe_top,$(TOP_B0_SDC) $(PORT_B0_VIEWS),$(PORT_B0)/vdfe_port_tt.lib,$(PORT_B0)/vdfe_port_ff.lib))
$(eval $(call gds,$(TOP_B1),$(PORT_B0)/final.gds))
$(TOP_B1)/layout.png: $(TOP_B1)/final.gds scripts/gds2png.py
	$(PYTHON) scripts/gds2png.py --gds $< --out $@

# 1 GHz grade
# synthesized at its own clock and laid out with its own settings, which take A0's as given and change what the
# grade needs; the top places the grade's partition and reads its views
$(PORT_1G)/%: DESIGN = vdfe_port
$(PORT_1G)/%: RTL_FILES = $(PORT_RTL)
$(PORT_1G)/%: SDC = $(PORT_1G_SDC)
$(PORT_1G)/%: SETTINGS = flow/vdfe_port_1ghz.cfg.tcl
$(PORT_1G)/%: LIBERTY = $(KIT_LIBERTY)
$(PORT_1G)/%: LEF_FILES = $(KIT_LEF)

$(PORT_1G)/1_synth.hash: $(PORT_RTL) tools/synth.tcl $(PORT_1G_SDC) FORCE
	$(call hash,$(PORT_1G_SYNTH_DONT_USE))
$(PORT_1G)/1_synth.v: $(PORT_1G)/1_synth.hash
	SYNTH_PARAMETERS= SYNTH_BLACKBOXES= SYNTH_DONT_USE='$(PORT_1G_SYNTH_DONT_USE)' SYNTH_STAGES=$(PORT_1G)/1_synth.stages \
	SYNTH_CELLS=$(PORT_1G)/1_synth.cells SYNTH_NETLIST=$@ $(synthesize)

$(eval $(call stages,$(PORT_1G),vdfe_port_1ghz,$(PORT_1G_SDC) flow/vdfe_port.cfg.tcl))
$(eval $(call late_stages,$(PORT_1G),vdfe_port_1ghz,$(PORT_1G_SDC) flow/vdfe_port.cfg.tcl,$(KIT_LIBERTY_FAST)))
$(eval $(call gds,$(PORT_1G)))
$(eval $(call views,$(PORT_1G),vdfe_port,$(PORT_1G_SDC) $(KIT_LIBERTY_FAST)))

$(TOP_1G)/%: DESIGN = vdfe_top
$(TOP_1G)/%: RTL_FILES = $(TOP_RTL)
$(TOP_1G)/%: SDC = $(TOP_1G_SDC)
$(TOP_1G)/%: SETTINGS = flow/vdfe_top_1ghz.cfg.tcl
$(TOP_1G)/%: LIBERTY = $(KIT_LIBERTY) $(PORT_1G)/vdfe_port_ss.lib
$(TOP_1G)/%: LEF_FILES = $(KIT_LEF) $(PORT_1G)/vdfe_port.lef

$(TOP_1G)/1_synth.hash: $(TOP_RTL) tools/synth.tcl $(TOP_1G_SDC) $(PORT_1G)/vdfe_port.lef $(PORT_1G)/vdfe_port_ss.lib \
  FORCE
	$(call hash)
$(TOP_1G)/1_synth.v: $(TOP_1G)/1_synth.hash
	SYNTH_PARAMETERS= SYNTH_BLACKBOXES=vdfe_port SYNTH_STAGES=$(TOP_1G)/1_synth.stages \
	SYNTH_CELLS=$(TOP_1G)/1_synth.cells SYNTH_NETLIST=$@ $(synthesize)

$(eval $(call stages,$(TOP_1G),vdfe_top_1ghz,$(TOP_1G_SDC) flow/vdfe_top.cfg.tcl $(PORT_1G)/vdfe_port.lef \
  $(PORT_1G)/vdfe_port_ss.lib))
$(eval $(call late_stages,$(TOP_1G),vdfe_top_1ghz,$(TOP_1G_SDC) flow/vdfe_top.cfg.tcl $(PORT_1G_VIEWS), \
  $(KIT_LIBERTY_FAST) $(PORT_1G)/vdfe_port_ff.lib))
$(eval $(call gds,$(TOP_1G),$(PORT_1G)/final.gds))
$(eval $(call views,$(TOP_1G),vdfe_top,$(TOP_1G_SDC) $(PORT_1G_VIEWS_LIBS),$(PORT_1G)/vdfe_port_tt.lib, \
  $(PORT_1G)/vdfe_port_ff.lib))

# equivalence of the netlist that the placement flow leaves
$(PORT)/proof.hash: $(PORT_RTL) $(PORT)/1_synth.v $(PORT)/6_stitch.odb $(prove_inputs) FORCE
	$(call hash)
$(PORT)/proof.pass: $(PORT)/proof.hash
	$(call prove,$(PORT)/proof,$(PORT)/1_synth.stages,$(PORT)/6_stitch.v,dsp_clk,scan_en=0)
	touch $@

# floorplan and scan targets of both levels
check-floorplan: $(PORT)/7_dpl.odb $(TOP)/7_dpl.odb
	python3 scripts/check_floorplan.py --def $(PORT)/7_dpl.def --settings flow/vdfe_port.cfg.tcl $(KIT_LEF); \
	  port=$$?; \
	  python3 scripts/check_floorplan.py --def $(TOP)/7_dpl.def --settings flow/vdfe_top.cfg.tcl $(KIT_LEF) $(PORT_VIEWS_LEF); \
	  test $$port -eq 0 -a $$? -eq 0

synth-port-1ghz: $(PORT_1G)/1_synth.v
place-port-1ghz: $(PORT_1G)/7_dpl.odb
route-port-1ghz: $(PORT_1G)/final.odb
gds-port-1ghz: $(PORT_1G)/final.gds $(PORT_1G)/layout.png
views-port-1ghz: $(PORT_1G_VIEWS)
synth-top-1ghz: $(TOP_1G)/1_synth.v
place-top-1ghz: $(TOP_1G)/7_dpl.odb
route-top-1ghz: $(TOP_1G)/final.odb
gds-top-1ghz: $(TOP_1G)/final.gds $(TOP_1G)/layout.png
views-top-1ghz: $(TOP_1G_VIEWS)
synth-port: $(PORT)/1_synth.v
gpl-port: $(PORT)/6_stitch.odb
place-port: $(PORT)/7_dpl.odb
route-port: $(PORT)/final.odb
gds-port: $(PORT)/final.gds $(PORT)/layout.png
views-port: $(PORT_VIEWS_LEF) $(PORT_VIEWS_LIBS)
synth-top: $(TOP)/1_synth.v
place-top: $(TOP)/7_dpl.odb
route-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds $(TOP)/layout.png
views-top: $(TOP_VIEWS_LEF) $(TOP_VIEWS_LIBS)
eco-port: $(PORT_B0)/final.odb
views-port-b0: $(PORT_B0_VIEWS)
gds-port-b0: $(PORT_B0)/final.gds
eco-top: $(TOP_B0)/final.odb
views-top-b0: $(TOP_B0_VIEWS)
gds-top-b0: $(TOP_B0)/final.gds
prove-port: $(PORT)/proof.pass
ci: model bench mutants coverage gpl-port prove-port early-port early-top check-floorplan early-port-1ghz early-top-1ghz \
  check-floorplan-1ghz bench-b1 check-pending

# every row of the pending lists must be a tool row, so that no open design item stands as the sign-off command's
# fault; make signoff checks this before its first run
PENDING_LISTS ?= signoff/pending tb/pending

check-pending:
	$(PYTHON) scripts/check_pending.py $(PENDING_LISTS)

# the steppings A0, B0 and B1 and the 1 GHz grade of every level to GDS, the sign-off command's release bars on each,
# then the project's own checks of each; outside CI
signoff: check-pending gds-port views-port gds-top views-top gds-port-b0 views-port-b0 gds-top-b0 views-top-b0 \
  gds-port-1ghz views-port-1ghz gds-top-1ghz views-top-1ghz b1-sources gds-top-b1 views-top-b1 check-power-sources
	status=0; \
	  for config in vdfe_port vdfe_top vdfe_port_b0 vdfe_top_b0 vdfe_port_1ghz vdfe_top_1ghz vdfe_top_b1; do \
	    signoff run signoff/$$config.toml --release -j $(THREADS) || status=1; \
	  done; \
	  $(MAKE) -k flat scan-shift-port scan-shift-top xcheck-port xcheck-top check-floorplan slvt-share latency \
	    idle-power hold-buffers-top-a0 check-handoff b0-checks prove-port-b0 prove-top-b0 grade-checks b1-checks \
	    prove-top-b1 prove-top-b1-others mutants-b1 || status=1; \
	  test $$status -eq 0

.PHONY: synth-port-1ghz place-port-1ghz route-port-1ghz gds-port-1ghz views-port-1ghz synth-top-1ghz place-top-1ghz \
  route-top-1ghz gds-top-1ghz views-top-1ghz
.PHONY: all synth-port gpl-port place-port route-port gds-port views-port prove-port synth-top place-top route-top \
  gds-top views-top eco-port views-port-b0 gds-port-b0 eco-top views-top-b0 gds-top-b0 check-floorplan ci signoff \
  check-pending
