include tools/handoff.mk

# hand-off to chip integration
# this file is read ahead of the Makefile's variables, so the kit lists appear in recipes only
HANDOFF := build/handoff
HANDOFF_MODES := func shift

# one corner of one mode: the reference latencies that the flow's constraints take from the layout, and the timing
# of the hand-off views alone
# a timing session that stops leaves no figures, which the comparison then fails on
define handoff_corner
$(1)/handoff/$(2).$(5).$(6).latency: $(1)/handoff/$(2).spef $(3)/$(2).$(5).sdc scripts/handoff_latency.tcl \
  $(if $(4),$(4)/vdfe_port_$(6).lib)
	HANDOFF_LEF='$$(KIT_LEF) $(if $(4),$(4)/vdfe_port.lef)' \
	  HANDOFF_LIBERTY='$$(call kit_liberty,$(7)) $(if $(4),$(4)/vdfe_port_$(6).lib)' HANDOFF_DEF=$(1)/final.def \
	  HANDOFF_SPEF=$(1)/handoff/$(2).spef HANDOFF_SDC=$(3)/$(2).$(5).sdc HANDOFF_OUTPUT=$$@ \
	  $$(call handoff_openroad,scripts/handoff_latency.tcl,$$@.log)

$(1)/handoff/check/$(5).$(6)/figures.txt: $(1)/final.odb $(1)/handoff/$(2).spef $(1)/handoff/$(2).$(5).sdc \
  scripts/handoff_timing.tcl scripts/annotation.tcl $(if $(4),$(4)/vdfe_port_$(6).lib)
	mkdir -p $$(@D)
	HANDOFF_LIBERTY='$$(call kit_liberty,$(7)) $(if $(4),$(4)/vdfe_port_$(6).lib)' HANDOFF_NETLIST=$(1)/final.v \
	  HANDOFF_DESIGN=$(2) HANDOFF_SPEF=$(1)/handoff/$(2).spef HANDOFF_SDC=$(1)/handoff/$(2).$(5).sdc \
	  HANDOFF_REPORTS=$$(@D) $$(call handoff_time,$$(@D)/timing.log) || tail -5 $$(@D)/timing.log
endef

# the -max delays of a mode take their latency from the slow corner and the -min delays from the fast one
define handoff_mode
$$(eval $$(call handoff_corner,$(1),$(2),$(3),$(4),$(5),ss,SS))
$$(eval $$(call handoff_corner,$(1),$(2),$(3),$(4),$(5),ff,FF))

$(1)/handoff/$(2).$(5).sdc: $(3)/$(2).$(5).sdc $(1)/handoff/$(2).$(5).ss.latency $(1)/handoff/$(2).$(5).ff.latency \
  scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py --sdc $(3)/$(2).$(5).sdc --slow $(1)/handoff/$(2).$(5).ss.latency \
	  --fast $(1)/handoff/$(2).$(5).ff.latency --layout $(1)/final.def --out $$@
endef

# one level: the layout folder, its constraints and, for the top, the partition folder whose views it reads
# the kit has one set of extraction rules, so one parasitics file serves every corner
define handoff_level
$(1)/handoff/$(2).spef: $(1)/final.odb scripts/handoff_spef.tcl $(if $(4),$(4)/vdfe_port.lef)
	mkdir -p $$(@D)
	HANDOFF_LEF='$$(KIT_LEF) $(if $(4),$(4)/vdfe_port.lef)' HANDOFF_DEF=$(1)/final.def HANDOFF_OUTPUT=$$@ \
	  $$(call handoff_openroad,scripts/handoff_spef.tcl,$$@.log)

$$(foreach mode,$(HANDOFF_MODES),$$(eval $$(call handoff_mode,$(1),$(2),$(3),$(4),$$(mode))))

HANDOFF_FILES_$(5) += $(1)/final.gds $(1)/final.odb $(1)/$(2).lef $(1)/$(2)_ss.lib $(1)/$(2)_tt.lib $(1)/$(2)_ff.lib \
  $(1)/handoff/$(2).spef $(foreach mode,$(HANDOFF_MODES),$(1)/handoff/$(2).$(mode).sdc)
HANDOFF_FIGURES_$(5)_$(2) := $(foreach mode,$(HANDOFF_MODES),$(1)/handoff/check/$(mode).ss/figures.txt \
  $(1)/handoff/check/$(mode).ff/figures.txt)

check-handoff-$(5)-$(2): $$(HANDOFF_FIGURES_$(5)_$(2))
	python3 scripts/check_handoff.py --level $(2) --report build/signoff/$(notdir $(1))/report.json \
	  --figures $(1)/handoff/check --modes $(HANDOFF_MODES)

.PHONY: check-handoff-$(5)-$(2)
endef

define handoff_copy
	mkdir -p $(HANDOFF)/$(1)/$(3)
	cp $(2)/final.gds $(HANDOFF)/$(1)/$(3)/$(3).gds
	cp $(2)/final.v $(HANDOFF)/$(1)/$(3)/$(3).v
	cp $(2)/$(3).lef $(2)/$(3)_ss.lib $(2)/$(3)_tt.lib $(2)/$(3)_ff.lib $(2)/handoff/$(3).spef \
	  $(foreach mode,$(HANDOFF_MODES),$(2)/handoff/$(3).$(mode).sdc) $(HANDOFF)/$(1)/$(3)/
endef

# a stepping: its partition and top layout folders and its constraints folder; the sign-off results of each level
# are in build/signoff under the name of its layout folder
define handoff_stepping
$$(eval $$(call handoff_level,$(2),vdfe_port,$(4),,$(1)))
$$(eval $$(call handoff_level,$(3),vdfe_top,$(4),$(2),$(1)))

handoff-$(1): $$(HANDOFF_FILES_$(1))
	rm -rf $(HANDOFF)/$(1)
	$$(call handoff_copy,$(1),$(2),vdfe_port)
	$$(call handoff_copy,$(1),$(3),vdfe_top)

check-handoff-$(1): check-handoff-$(1)-vdfe_port check-handoff-$(1)-vdfe_top

.PHONY: handoff-$(1) check-handoff-$(1)
endef

$(eval $(call handoff_stepping,a0,build/vdfe_port,build/vdfe_top,constraints))
$(eval $(call handoff_stepping,b0,build/vdfe_port_b0,build/vdfe_top_b0,build/b0/constraints))
$(eval $(call handoff_stepping,1ghz,build/vdfe_port_1ghz,build/vdfe_top_1ghz,build/1ghz/constraints))

# B1 changes the top alone and places B0's partition, whose views are handed off again with it. The partition's
# hand-off check is B0's
$(eval $(call handoff_level,build/vdfe_top_b1,vdfe_top,build/b0/constraints,build/vdfe_port_b0,b1))

handoff-b1: $(HANDOFF_FILES_b1) $(filter build/vdfe_port_b0/%,$(HANDOFF_FILES_b0))
	rm -rf $(HANDOFF)/b1
	$(call handoff_copy,b1,build/vdfe_port_b0,vdfe_port)
	$(call handoff_copy,b1,build/vdfe_top_b1,vdfe_top)

check-handoff-b1: check-handoff-b1-vdfe_top

.PHONY: handoff-b1 check-handoff-b1

handoff: handoff-a0 handoff-b0 handoff-1ghz handoff-b1

check-handoff: check-handoff-a0 check-handoff-b0 check-handoff-b1

.PHONY: handoff check-handoff
