#!/usr/bin/env python3
"""Count the engine's M6 signal wiring inside the top's bus band of a routed DEF."""
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def band_of(text, layer):
    match = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.M | re.S)
    if not match:
        sys.exit("band_wires.py: no BLOCKAGES section")
    bands = re.findall(r"-\s+LAYER\s+%s\b[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                       % re.escape(layer), match.group(0))
    if len(bands) != 1:
        sys.exit(f"band_wires.py: {len(bands)} {layer} blockages, expected the band alone")
    x0, y0, x1, y1 = map(int, bands[0])
    return min(y0, y1), max(y0, y1)


def wires_in_band(text, layer, low, high):
    match = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not match:
        sys.exit("band_wires.py: no NETS section")
    found = []
    for net in match.group(1).split(";"):
        words = net.split()
        if len(words) < 2 or words[0] != "-":
            continue
        for part in re.split(r"\b(?:ROUTED|NEW)\b", net)[1:]:
            tokens = part.split()
            if not tokens or tokens[0] != layer:
                continue
            last_y = None
            for _, y in POINT.findall(part):
                y = last_y if y == "*" else int(y)
                last_y = y
                if y is not None and low < y < high:
                    found.append(words[1])
                    break
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M6")
    args = parser.parse_args()
    text = open(args.def_file).read()
    low, high = band_of(text, args.layer)
    found = wires_in_band(text, args.layer, low, high)
    print(f"{args.layer} signal wires in the bus band ({low} to {high} DEF units): {len(found)}")
    for name in sorted(set(found))[:20]:
        print(f"  {name}")
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
