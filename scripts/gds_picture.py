#!/usr/bin/env python3
# Picture of the routed layout from its GDS

import os
import sys

import klayout.lay as lay


PALETTE = [0x9e9e9e, 0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22]


def main():
    if len(sys.argv) != 3:
        print("usage: gds_picture.py LAYOUT.gds PICTURE.png", flush=True)
        sys.exit(1)
    layout_path, picture_path = sys.argv[1:]
    if not os.path.isfile(layout_path):
        print(f"gds_picture: FAIL no layout {layout_path}", flush=True)
        sys.exit(1)
    # Draw every layer of the whole hierarchy, metal over metal in its own color
    print(f"gds_picture: reading {layout_path}", flush=True)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.load_layout(layout_path, False)
    layout = view.cellview(0).layout()
    view.clear_layers()
    for index, layer in enumerate(sorted(layout.layer_indexes(), key=lambda i: layout.get_info(i).layer)):
        node = lay.LayerPropertiesNode()
        node.source_layer_index = layer
        node.source_cellview = 0
        color = PALETTE[index % len(PALETTE)]
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 2
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture_path, 1800, 1080)
    if not os.path.isfile(picture_path) or os.path.getsize(picture_path) == 0:
        print(f"gds_picture: FAIL no picture written to {picture_path}", flush=True)
        sys.exit(1)
    print(f"gds_picture: wrote {picture_path}", flush=True)


if __name__ == "__main__":
    main()
