#!/usr/bin/env python3
"""Write the supply bump map of a routed DEF as sign-off's power.sources lines."""
import argparse
import re
import sys

NET = re.compile(r"^\s*-\s+(\S+)")
STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path, layer, nets):
    """Return the die in microns and {net: [(x0, y0, x1, y1)]} for the stripes of one layer."""
    units = 1000
    die = None
    stripes = {net: [] for net in nets}
    net = None
    special = False
    for line in open(path):
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            units = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers[:2] + numbers[-2:]]
        elif words[:1] == ["SPECIALNETS"]:
            special = True
        elif words[:2] == ["END", "SPECIALNETS"]:
            break
        if not special:
            continue
        match = NET.match(line)
        if match:
            net = match.group(1)
        match = STRIPE.search(line)
        if match and net in stripes and match.group(1) == layer:
            x0, y0 = int(match.group(3)), int(match.group(4))
            x1 = x0 if match.group(5) == "*" else int(match.group(5))
            y1 = y0 if match.group(6) == "*" else int(match.group(6))
            stripes[net].append((min(x0, x1) / units, min(y0, y1) / units, max(x0, x1) / units, max(y0, y1) / units))
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    for name, found in stripes.items():
        if not found:
            sys.exit(f"{path}: no {layer} stripe on {name}")
    return die, stripes


def land(x, y, stripes):
    """Move a bump onto the centre line of the nearest stripe of its net."""
    def distance(stripe):
        x0, y0, x1, y1 = stripe
        return abs(x - (x0 + x1) / 2) if x0 == x1 else abs(y - (y0 + y1) / 2)
    x0, y0, x1, y1 = min(stripes, key=distance)
    if x0 == x1:
        return x0, min(max(y, y0), y1)
    return min(max(x, x0), x1), y0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="pitch of each net's bumps, um")
    parser.add_argument("--offset", type=float, default=25.0, help="first VDD bump from the die corner, um")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    args = parser.parse_args()

    die, stripes = read_def(args.def_file, args.layer, [args.power, args.ground])

    # Both nets sit on the same pitch, and the ground grid is shifted by half a
    # pitch along x, so that each row of bumps alternates power and ground.
    shifts = {args.power: 0.0, args.ground: args.pitch / 2}
    lines = []
    for net, shift in shifts.items():
        points = []
        y = die[1] + args.offset
        while y <= die[3] - args.offset / 2:
            x = die[0] + args.offset + shift
            while x <= die[2] - args.offset / 2:
                landed = land(x, y, stripes[net])
                points.append(f'["{args.layer}", {landed[0]:.3f}, {landed[1]:.3f}]')
                x += args.pitch
            y += args.pitch
        lines.append(f"sources.{net} = [{', '.join(points)}]")
        print(f"{net}: {len(points)} bumps", file=sys.stderr)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
