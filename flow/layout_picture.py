#!/usr/bin/env python3
"""Draw a GDS to a PNG with KLayout and the kit's layer colours."""
import argparse
import os
import sys

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--lyp", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/KLayout/asap7.lyp"))
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    for path in (args.gds, args.lyp):
        if not os.path.exists(path):
            sys.exit(f"layout_picture.py: missing {path}")

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.lyp)
    view.max_hier()
    view.zoom_fit()
    box = view.box()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.png, args.width, height)
    print(f"{args.png}: {args.width} x {height}")


if __name__ == "__main__":
    main()
