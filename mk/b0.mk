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
