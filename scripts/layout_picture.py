#!/usr/bin/env python3
# ------------------------------------------------------------------
# layout_picture.py: small PNG picture of the final GDS
# ------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 1040
HEIGHT = 800
MAX_BYTES = 300_000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(arguments.gds, True)
    view.load_layer_props(arguments.lyp)
    view.max_hier()
    view.zoom_fit()

    # Cell rows, supplies and fill would hide the routing at this scale, so
    # only the signal metals above Metal1 and the cell outlines are shown.
    shown = {(10, 0), (30, 0), (50, 0), (67, 0), (189, 0)}
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        source = node.source_layer, node.source_datatype
        node.visible = source in shown
        layers.next()

    view.save_image(arguments.output, WIDTH, HEIGHT)
    size = os.path.getsize(arguments.output)
    print(f"wrote {arguments.output}: {size} bytes")
    if size > MAX_BYTES:
        print(f"FAIL  picture of {size} bytes, over {MAX_BYTES}")
        os.remove(arguments.output)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
