#!/usr/bin/env python3
"""Open a horizontal band of one layer in the obstructions of an abstract LEF.

Every obstruction that ends within a row or two of the die edge is carried to
the edge, so that the abstract does not depend on how close the routing came
to it.
"""
import argparse
import re

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
EDGE = 1.2                          # um, a little over the four rows of the die margin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--layer", required=True)
    parser.add_argument("--band", nargs=2, type=float, required=True, metavar=("LOW", "HIGH"))
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()
    width, height = args.die

    low, high = args.band
    in_obs = False
    layer = None
    lines = []
    for line in open(args.lef):
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        match = RECT.match(line)
        if in_obs and match:
            indent = match.group(1)
            x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
            x0, y0 = (0.0 if value < EDGE else value for value in (x0, y0))
            x1 = width if width - x1 < EDGE else x1
            y1 = height if height - y1 < EDGE else y1
        if in_obs and match and layer != args.layer:
            lines.append(f"{indent}RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;\n")
            continue
        if in_obs and layer == args.layer and match:
            for part_low, part_high in ((y0, min(y1, low)), (max(y0, high), y1)):
                if part_high > part_low:
                    lines.append(f"{indent}RECT  {x0:g} {part_low:g} {x1:g} {part_high:g} ;\n")
            continue
        lines.append(line)
    open(args.out, "w").writelines(lines)


if __name__ == "__main__":
    main()
