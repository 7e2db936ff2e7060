"""Draw a GDS as a PNG with the kit's layer colours (KLayout, no display).

Usage: $PYTHON_EXE scripts/layout_picture.py GDS PNG [--width 1600] [--lyp FILE]
Exits 2 when the GDS, the layer file or the top cell is missing.
"""
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--lyp", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/KLayout/asap7.lyp"))
    args = parser.parse_args()
    for path in (args.gds, args.lyp):
        if not os.path.isfile(path):
            print(f"layout picture: {path} not found")
            return 2

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.lyp)
    layout = view.cellview(0).layout()
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"layout picture: expected one top cell, found {len(tops)}")
        return 2
    box = tops[0].dbbox()
    height = int(args.width * box.height() / box.width())
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png, args.width, height)
    print(f"layout picture: {tops[0].name} {box.width():.2f} x {box.height():.2f} um -> {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
