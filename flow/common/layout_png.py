#!/usr/bin/env python3
# ===========================================================================
# layout_png.py  Layout picture of a GDS
# ===========================================================================
"""Draw a GDS with the kit's layer colours: layout_png.py GDS LYP PNG [WIDTH]."""

import sys

import klayout.lay as lay


def main():
    gds, layer_properties, picture = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 800

    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(layer_properties)
    view.max_hier()
    view.zoom_fit()

    # Keep the outline's aspect ratio
    box = view.box()
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(picture, width, height)


if __name__ == "__main__":
    main()
