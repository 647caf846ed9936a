#!/usr/bin/env python3
import argparse

import klayout.lay as lay

COLORS = [0x3366ff, 0xff3333, 0x33cc33, 0xffaa00, 0xcc33ff, 0x00cccc, 0xffffff]


def main():
    parser = argparse.ArgumentParser(description="draw a GDS as a PNG picture")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--show", default="20,30,40,50,60,70",
                        help="GDS layers to draw, by number; by default the routing metals M2 to M7")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.max_hier()
    view.clear_layers()
    for number, color in zip(map(int, args.show.split(",")), COLORS):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 1
        view.insert_layer(view.end_layers(), properties)
    box = view.active_cellview().cell.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.resize(args.width, height)
    view.zoom_box(box)
    view.save_image(args.out, args.width, height)
    print(f"gds2png: {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
