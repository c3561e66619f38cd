#!/usr/bin/env python3
"""Picture of the top's static drop from the voltage files of an IR analysis: engines by their drop, channel cells binned."""
import argparse, csv, re
import numpy as np
import klayout.db as db
import klayout.lay as lay

RAMP = ["#313695", "#4575b4", "#74add1", "#abd9e9", "#e0f3f8", "#fee090", "#fdae61", "#f46d43", "#d73027", "#a50026"]


def colour_index(percent, top):
    return int(min(len(RAMP) - 1, max(0, percent / top * len(RAMP))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vdd", required=True)
    parser.add_argument("--vss", required=True)
    parser.add_argument("--sources", required=True, help="toml lines sources.VDD / sources.VSS")
    parser.add_argument("--png", required=True)
    parser.add_argument("--top", type=float, default=2.5, help="percent at the top of the scale")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    die_w, die_h = 881.28, 440.64
    engines = {}
    for index in range(8):
        column = index % 4
        x = 4.32 + column * (210.384 + 10.368)
        y = 237.624 if index < 4 else 4.32
        engines[f"g_engine[{index}].u_engine"] = (index, x, y, x + 210.384, y + 198.72)
    bumps = {}
    for line in open(args.sources):
        match = re.match(r"sources\.(\w+) = (.*)", line)
        if match:
            bumps[match.group(1)] = [(float(x), float(y)) for x, y in re.findall(r'\["M9", ([\d.]+), ([\d.]+)\]', match.group(2))]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir")
    layers = [layout.layer(i, 0) for i in range(len(RAMP))]
    frame, bump_layer, text_layer = layout.layer(20, 0), layout.layer(21, 0), layout.layer(22, 0)
    gap = 70.0
    for panel, (net, path, supply) in enumerate((("VDD", args.vdd, 0.7), ("VSS", args.vss, 0.0))):
        dy = (1 - panel) * (die_h + gap)
        rows = csv.DictReader(open(path))
        grid = np.zeros((int(die_w / 2) + 1, int(die_h / 2) + 1)) - 1
        worst = (0, "", 0, 0)
        for row in rows:
            name = row["Instance"].replace("\\", "")
            if not name:
                continue
            drop = 100 * abs(float(row["Voltage"]) - supply) / 0.7
            x, y = float(row["X location"]), float(row["Y location"])
            if drop > worst[0]:
                worst = (drop, name, x, y)
            if name in engines:
                engines[name] = engines[name][:5] + (drop,)
                continue
            i, j = int(x / 2), int(y / 2)
            grid[i, j] = max(grid[i, j], drop)
        for (i, j), drop in np.ndenumerate(grid):
            if drop >= 0:
                top.shapes(layers[colour_index(drop, args.top)]).insert(db.DBox(2 * i, 2 * j + dy, 2 * i + 2, 2 * j + 2 + dy))
        for name, (index, x0, y0, x1, y1, *drop) in engines.items():
            top.shapes(layers[colour_index(drop[0], args.top)]).insert(db.DBox(x0, y0 + dy, x1, y1 + dy))
            top.shapes(text_layer).insert(db.DText(f"E{index} {drop[0]:.2f}%", db.DTrans(db.DVector((x0 + x1) / 2 - 40, (y0 + y1) / 2 + dy))))
        for x, y in bumps.get(net, []):
            top.shapes(bump_layer).insert(db.DBox(x - 1.5, y - 1.5 + dy, x + 1.5, y + 1.5 + dy))
        for box in ((0, 0, die_w, 1), (0, die_h - 1, die_w, die_h), (0, 0, 1, die_h), (die_w - 1, 0, die_w, die_h)):
            top.shapes(frame).insert(db.DBox(box[0], box[1] + dy, box[2], box[3] + dy))
        top.shapes(text_layer).insert(db.DText(f"{net}: worst {worst[0]:.2f}% of 0.7 V at {worst[1]}  {args.title}", db.DTrans(db.DVector(0, die_h + dy + 12))))
    # scale
    step = 40.0
    for k in range(len(RAMP)):
        x = k * step
        top.shapes(layers[k]).insert(db.DBox(x, -40, x + step, -25))
        top.shapes(text_layer).insert(db.DText(f"{k * args.top / len(RAMP):.2f}", db.DTrans(db.DVector(x, -60))))
    top.shapes(text_layer).insert(db.DText(f"{args.top:.2f} %   limit 1.50 %   black squares: bumps   an engine is one node of the solver", db.DTrans(db.DVector(len(RAMP) * step, -60))))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "9")
    view.show_layout(layout, False)
    style = [(i, colour, 0) for i, colour in enumerate(RAMP)] + [(20, "#000000", 0), (21, "#000000", 0), (22, "#000000", 0)]
    for layer_number, colour, pattern in style:
        properties = lay.LayerPropertiesNode()
        properties.source_layer = layer_number
        properties.source_datatype = 0
        properties.fill_color = properties.frame_color = int(colour[1:], 16)
        properties.text_color = 0x000000
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    box = db.DBox(-10, -75, die_w + 10, 2 * die_h + gap + 30)
    height = int(args.width * box.height() / box.width())
    view.save_image_with_options(args.png, args.width, height, 0, 0, 0, box, False)


if __name__ == "__main__":
    main()
