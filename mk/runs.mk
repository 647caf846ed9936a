# the layout pictures kept in runs/, reduced from the flow's own
pictures: runs/vdfe_port.png runs/vdfe_top.png runs/vdfe_port_1ghz.png runs/vdfe_top_1ghz.png runs/vdfe_top_b1.png

runs/%.png: build/%/layout.png
	convert $< -resize 520x -colors 64 PNG8:$@

.PHONY: pictures
