#!/usr/bin/env python3
# ===========================================================================
# layout_png.py  Layout picture of a GDS
# ===========================================================================
"""Draw a GDS with the kit's layer colours: layout_png.py GDS LYP PNG [WIDTH].

Only the drawing layers of the metals from M2 up are shown, so that the
routing and the memories stand out over the cells.
"""

import sys

import klayout.lay as lay


def main():
    gds, layer_properties, picture = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 800

    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(layer_properties)
    shown = {f"M{level} drawing" for level in range(2, 10)}
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        words = properties.name.split()
        properties.visible = " ".join(words[-2:]) in shown
        view.set_layer_properties(layers, properties)
        layers.next()
    view.max_hier()
    view.zoom_fit()

    # Keep the outline's aspect ratio
    box = view.box()
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(picture, width, height)


if __name__ == "__main__":
    main()
