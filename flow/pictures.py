#!/usr/bin/env python3
"""Draw a placed DEF to a PNG with KLayout: macros, cells, flops and the M6 band."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

# Layer, colour and KLayout dither pattern (0 solid, 5 hatched)
STYLE = {
    "die": ("#000000", 0),
    "band": ("#f4b183", 5),
    "macro": ("#5b9bd5", 0),
    "cell": ("#a5a5a5", 0),
    "flop": ("#c55a11", 0),
}


def read_sizes(lefs):
    sizes, name = {}, None
    for path in lefs:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = re.findall(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\w+)", text, re.M)
    bands = re.findall(r"- LAYER M6[^;]*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    return units, die, components, bands


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, die, components, bands = read_def(args.def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(STYLE)}
    shapes = {name: top.shapes(layer) for name, layer in layers.items()}
    x0, y0, x1, y1 = die
    edge = 0.004 * (x1 - x0)
    for frame in ((x0, y0, x1, y0 + edge), (x0, y1 - edge, x1, y1), (x0, y0, x0 + edge, y1), (x1 - edge, y0, x1, y1)):
        shapes["die"].insert(db.DBox(*frame))
    for band in bands:
        shapes["band"].insert(db.DBox(*(float(value) / units for value in band)))
    for _, master, x, y, orient in components:
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(x) / units, float(y) / units
        kind = "macro" if width > 5 else "flop" if master.startswith(("SDFH", "DFF")) else "cell"
        shapes[kind].insert(db.DBox(x, y, x + width, y + height))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for name, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source_layer = name and list(STYLE).index(name)
        properties.source_datatype = 0
        colour, pattern = STYLE[name]
        properties.fill_color = properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    margin = 0.01 * (x1 - x0)
    box = db.DBox(x0 - margin, y0 - margin, x1 + margin, y1 + margin)
    height = int(args.width * box.height() / box.width())
    view.save_image_with_options(args.png, args.width, height, 0, 0, 0, box, False)


if __name__ == "__main__":
    main()
