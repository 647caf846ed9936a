# B1 stepping
# B0 with the monitor's timeout on a silent pair; the RTL and the testbench are the released ones with the patches of
# eco/ applied to copies
B1 := build/b1
B1_PATCHED := $(B1)/rtl/mse_mon.sv
B1_RTL = $(call design_files,designs/vdfe_top_b1.json)
B1_BENCH := $(B1)/tb/vdfe_tb.sv
TOP_B1 := build/vdfe_top_b1
TOP_B1_VIEWS := $(TOP_B1)/vdfe_top.lef $(TOP_B1)/vdfe_top_ss.lib $(TOP_B1)/vdfe_top_tt.lib $(TOP_B1)/vdfe_top_ff.lib

# registers whose next state the change touches, and the new timeout counter
B1_REGISTERS := u_mse_mon.pair u_mse_mon.count u_mse_mon.sum_low u_mse_mon.sum_high u_mse_mon.silence

$(B1_PATCHED): $(wildcard rtl/*.sv rtl/models/*.sv) eco/rtl.patch
	rm -rf $(B1)/rtl
	mkdir -p $(B1)
	cp -r rtl $(B1)/rtl
	patch -s -p1 -d $(B1) < eco/rtl.patch

$(B1_BENCH): tb/vdfe_tb.sv eco/tb.patch
	rm -rf $(B1)/tb
	mkdir -p $(B1)
	cp -r tb $(B1)/tb
	patch -s -p1 -d $(B1) < eco/tb.patch

b1-sources: $(B1_PATCHED) $(B1_BENCH)

.PHONY: b1-sources

synth-top-b1: $(TOP_B1)/1_synth.v
eco-top-b1: $(TOP_B1)/final.odb
gds-top-b1: $(TOP_B1)/final.gds $(TOP_B1)/layout.png
views-top-b1: $(TOP_B1_VIEWS)

.PHONY: synth-top-b1 eco-top-b1 gds-top-b1 views-top-b1
