# the layout pictures kept in runs/, reduced from the flow's own
pictures: runs/vdfe_port.png runs/vdfe_top.png runs/vdfe_port_1ghz.png runs/vdfe_top_1ghz.png runs/vdfe_top_b1.png \
  runs/vdfe_top_b1_eco.png

runs/%.png: build/%/layout.png
	convert $< -resize 520x -colors 64 PNG8:$@

# the B1 ECO's added cells in red and removed cells in blue, on the die and the partitions' outlines
runs/vdfe_top_b1_eco.png: build/vdfe_top_b1/final.def build/vdfe_top_b0/final.def build/vdfe_port_b0/vdfe_port.lef \
  scripts/eco_map.py
	python3 scripts/eco_map.py $< --start build/vdfe_top_b0/final.def --lef build/vdfe_port_b0/vdfe_port.lef --out $@

.PHONY: pictures
