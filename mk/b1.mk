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

# testbench of the B1 RTL, as CI runs A0's; the design file names B0's constraints
bench-b1: b1-sources $(TOP_B0_SDC)
	signoff run signoff/vdfe_top_b1.toml --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_CI)/bench_b1

# mutants of the change, each of which a run of the B1 bench must fail; the first build has no mutant and must pass
mutants-b1: b1-sources scripts/mutants_b1.py eco/mutants.txt
	python3 scripts/mutants_b1.py --design designs/vdfe_top_b1.json --mutants eco/mutants.txt \
	  --simulator '$(rtl_simulator)' --runs +test=silent_port +test=monitor_resets +test=registers \
	  --out build/mutants_b1 --jobs $(THREADS)

.PHONY: bench-b1 mutants-b1

# equivalence of the B1 top with the changed RTL
# scan_en is held at 0 and the scan outputs are taken off, as in the partition's proof; scan_mode stays free, because
# it only chooses the source of the synchronous resets in reset_sync, which both designs hold alike
# a changed copy of a netlist runs through the same rule with both variables set
TOP_B1_PROOF ?= $(TOP_B1)/proof
TOP_B1_PROOF_NETLIST ?= $(TOP_B1)/final.v
TOP_B1_CLOCKS := dsp_clk,mgmt_clk

$(TOP_B1_PROOF)/pass: $(B1_RTL) $(TOP_B1)/1_synth.v $(TOP_B1_PROOF_NETLIST) $(PORT_B0)/vdfe_port_ss.lib $(prove_inputs)
	$(call prove,$(@D),$(TOP_B1)/1_synth.stages,$(TOP_B1_PROOF_NETLIST),$(TOP_B1_CLOCKS),scan_en=0)
	$(call prove_points,$(@D))
	touch $@

# equivalence of the rest of the B1 top with the B0 top
# both netlists get the changed registers' data pins from new inputs and lose the logic that then drives nothing, so
# that every other register's next state and every output is compared with B0, scan paths included
TOP_B1_OTHERS ?= $(TOP_B1)/others
TOP_B1_OTHERS_NETLIST ?= $(TOP_B1)/final.v

$(TOP_B1_OTHERS)/old.v $(TOP_B1_OTHERS)/new.v &: $(TOP_B0)/final.v $(TOP_B1_OTHERS_NETLIST) $(PORT_B0)/vdfe_port_ss.lib \
  scripts/eco_cut.py
	mkdir -p $(TOP_B1_OTHERS)
	python3 scripts/eco_cut.py --old $(TOP_B0)/final.v --new $(TOP_B1_OTHERS_NETLIST) --top vdfe_top \
	  $(foreach register,$(B1_REGISTERS),--register $(register)) \
	  $(foreach library,$(LIBERTY),--liberty $(library)) --folder $(TOP_B1_OTHERS) > $(TOP_B1_OTHERS)/cut.log \
	  || { cat $(TOP_B1_OTHERS)/cut.log; exit 1; }
	cat $(TOP_B1_OTHERS)/cut.log

$(TOP_B1_OTHERS)/proof/pass: $(TOP_B1_OTHERS)/old.v $(TOP_B1_OTHERS)/new.v $(prove_netlists_inputs)
	$(call prove_netlists,$(@D),$(TOP_B1_OTHERS)/old.v,$(TOP_B1_OTHERS)/new.v,dsp_clk mgmt_clk)
	$(call prove_points,$(@D))
	touch $@

prove-top-b1: $(TOP_B1_PROOF)/pass
prove-top-b1-others: $(TOP_B1_OTHERS)/proof/pass

.PHONY: prove-top-b1 prove-top-b1-others
