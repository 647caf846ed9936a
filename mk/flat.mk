include tools/flat.mk

FLAT := build/flat

# inputs
FLAT_TOP_NETLIST ?= $(TOP)/final.v
FLAT_TOP_SPEF ?= $(TOP)/final.spef
FLAT_PARTITION_NETLIST ?= $(PORT)/final.v
FLAT_PARTITION_SPEF ?= $(PORT)/final.spef

# one corner a session, with the kit's view of that corner and the SRAMs' only view
flat_inputs = FLAT_LIBERTY='$(call kit_liberty,$(2))' FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
  FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) FLAT_SDC=$(TOP_SDC) FLAT_REPORTS=$(FLAT)/$(1)

# the figures are judged even when the run stops, so a missing input or report shows as a failure
define flat_corner
	mkdir -p $(FLAT)/$(1)
	$(flat_inputs) $(call flat_time,$(FLAT)/$(1)/timing.log); \
	  timed=$$?; \
	  test $$timed -eq 0 || tail -5 $(FLAT)/$(1)/timing.log; \
	  python3 scripts/flat_timing.py --corner $(1) $(FLAT)/$(1); \
	  test $$timed -eq 0 -a $$? -eq 0
endef

flat-ss: build/vdfe_top/final.odb build/vdfe_port/final.odb
	$(call flat_corner,ss,SS)

flat-ff: build/vdfe_top/final.odb build/vdfe_port/final.odb
	$(call flat_corner,ff,FF)

# both corners, the second also after a failure of the first
flat:
	$(MAKE) flat-ss; ss=$$?; $(MAKE) flat-ff; test $$ss -eq 0 -a $$? -eq 0

.PHONY: flat flat-ss flat-ff
