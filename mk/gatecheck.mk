include tools/gatecheck.mk

GATECHECK := build/gatecheck

# netlists
PORT_STITCHED ?= build/vdfe_port/6_stitch.v
PORT_CHAINS ?= build/vdfe_port/6_stitch.chains
PORT_SYNTHESIZED ?= build/vdfe_port/1_synth.v
TOP_STITCHED ?= build/vdfe_top/6_stitch.v
TOP_CHAINS ?= build/vdfe_top/6_stitch.chains
TOP_SYNTHESIZED ?= build/vdfe_top/1_synth.v

# cell models
# the kit has Verilog of its RVT cells only, and the LVT and SLVT cells have the
# same functions, so the models are renamed into the build folder
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_MODELS := $(GATECHECK)/cells/asap7_L.v $(GATECHECK)/cells/asap7_SL.v \
  rtl/models/fakeram7_128x64.sv rtl/models/fakeram_256x64.sv

$(GATECHECK)/cells/asap7_%.v:
	mkdir -p $(@D)
	for group in AO INVBUF OA SEQ SIMPLE; do \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(KIT_VERILOG)/asap7sc7p5t_$${group}_RVT_TT_*.v || exit 1; \
	done > $@.part
	mv $@.part $@

# scan shift through every chain
SCAN_BENCH := tests/scan/scan_shift_checker.sv

scan-shift-port: build/vdfe_port/6_stitch.odb $(GATE_MODELS)
	python3 tests/scan/scan_shift.py --design vdfe_port --netlist $(PORT_STITCHED) --chains $(PORT_CHAINS) \
	  --count 4 --out $(GATECHECK)/scan_port -- $(call gate_simulate,scan_shift_port, \
	  $(GATE_MODELS) $(GATECHECK)/scan_port/netlist.v $(SCAN_BENCH) tests/scan/scan_shift_port.sv \
	  +chains=$(GATECHECK)/scan_port/chains.hex)

# the partitions are hardened blocks in the top's netlist
scan-shift-top: $(GATE_MODELS)
	python3 tests/scan/scan_shift.py --design vdfe_top --netlist $(TOP_STITCHED) --chains $(TOP_CHAINS) \
	  --count 36 --block vdfe_port --blocks 8 --block-netlist $(PORT_STITCHED) --block-chains $(PORT_CHAINS) \
	  --out $(GATECHECK)/scan_top -- $(call gate_simulate,scan_shift_top, \
	  $(GATE_MODELS) $(GATECHECK)/scan_top/netlist.v $(SCAN_BENCH) tests/scan/scan_shift_top.sv \
	  +chains=$(GATECHECK)/scan_top/chains.hex)

# unknown outputs after reset
xcheck-port: build/vdfe_port/1_synth.v $(GATE_MODELS)
	python3 tests/xcheck/xcheck.py --netlist $(PORT_SYNTHESIZED) --out $(GATECHECK)/xcheck_port \
	  -- $(call gate_simulate,xcheck_port, \
	  $(GATE_MODELS) $(GATECHECK)/xcheck_port/netlist.v tests/xcheck/xcheck_port.sv)

xcheck-top: build/vdfe_top/1_synth.v build/vdfe_port/1_synth.v $(GATE_MODELS)
	python3 tests/xcheck/xcheck.py --netlist $(TOP_SYNTHESIZED) --block vdfe_port \
	  --block-netlist $(PORT_SYNTHESIZED) --out $(GATECHECK)/xcheck_top \
	  -- $(call gate_simulate,xcheck_top, \
	  $(GATE_MODELS) $(GATECHECK)/xcheck_top/netlist.v tests/xcheck/xcheck_top.sv)

.PHONY: scan-shift-port scan-shift-top xcheck-port xcheck-top
