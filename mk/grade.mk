# 1 GHz grade
# the released RTL at a dsp_clk period of 1.000 ns on A0's outlines, pins, macros, grid and tree structure, with
# settings and folders of its own; its constraints are A0's with that period, from which every budget that scales
# with the clock is derived
GRADE := build/1ghz
GRADE_PERIOD := 1000
GRADE_SDC_FILES := $(addprefix $(GRADE)/constraints/,vdfe_port.func.sdc vdfe_port.shift.sdc vdfe_top.func.sdc \
  vdfe_top.shift.sdc)

$(GRADE_SDC_FILES) &: $(wildcard constraints/*.sdc) scripts/grade_constraints.py
	rm -rf $(GRADE)/constraints
	python3 scripts/grade_constraints.py --period $(GRADE_PERIOD) --out $(GRADE)/constraints constraints/*.sdc

grade-constraints: $(GRADE_SDC_FILES)

PORT_1G := build/vdfe_port_1ghz
TOP_1G := build/vdfe_top_1ghz
PORT_1G_SDC := $(GRADE)/constraints/vdfe_port.func.sdc
TOP_1G_SDC := $(GRADE)/constraints/vdfe_top.func.sdc
PORT_1G_VIEWS_LIBS := $(PORT_1G)/vdfe_port_ss.lib $(PORT_1G)/vdfe_port_tt.lib $(PORT_1G)/vdfe_port_ff.lib
PORT_1G_VIEWS := $(PORT_1G)/vdfe_port.lef $(PORT_1G_VIEWS_LIBS)
TOP_1G_VIEWS := $(TOP_1G)/vdfe_top.lef $(TOP_1G)/vdfe_top_ss.lib $(TOP_1G)/vdfe_top_tt.lib $(TOP_1G)/vdfe_top_ff.lib

# the partition's synthesis maps to LVT alone, and timing repair takes SLVT by slack where a path needs it
PORT_1G_SYNTH_DONT_USE := *_ASAP7_75t_SL

.PHONY: grade-constraints
