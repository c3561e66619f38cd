#!/usr/bin/env python3
"""Count the cells of a netlist by type and threshold voltage."""
import argparse
import collections
import json
import re
import sys

VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SLVT_LIMIT = 0.32
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(#\(|\\\S+\s*\(|[A-Za-z_][\w\[\]\.$]*\s*\()")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read_modules(path):
    modules = {}
    current = None
    for line in open(path):
        match = MODULE.match(line)
        if match:
            current = modules.setdefault(match.group(1).lstrip("\\"), [])
            continue
        match = INSTANCE.match(line)
        if current is not None and match and match.group(1) not in KEYWORDS:
            current.append(match.group(1).lstrip("\\"))
    return modules


def flatten(modules, top):
    counts = collections.Counter()
    for master in modules[top]:
        if modules.get(master):
            counts.update(flatten(modules, master))
        else:
            counts[master] += 1
    return counts


def summarise(counts, areas):
    cells = {m: n for m, n in counts.items() if "_ASAP7_75t_" in m}
    macros = {m: n for m, n in counts.items() if m not in cells}
    by_vt = collections.Counter()
    by_type = collections.Counter()
    for master, number in cells.items():
        base, vt = re.match(r"(.*)_ASAP7_75t_(\w+)$", master).groups()
        by_vt[VT_NAMES.get(vt, vt)] += number
        by_type[base] += number
    total = sum(cells.values())
    flops = sum(n for m, n in cells.items() if re.match(r"(DFF|SDF)", m))
    summary = {
        "cells": total,
        "flops": flops,
        "macros": macros,
        "by_vt": dict(by_vt),
        "slvt_share": by_vt["SLVT"] / total if total else 0.0,
        "by_type": dict(sorted(by_type.items())),
    }
    if areas:
        summary["cell_area_um2"] = round(sum(areas.get(m, 0.0) * n for m, n in cells.items()), 3)
        summary["macro_area_um2"] = round(sum(areas.get(m, 0.0) * n for m, n in macros.items()), 3)
    return summary


def read_areas(lefs):
    areas = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                areas[name] = float(words[1]) * float(words[3])
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--json")
    args = parser.parse_args()

    summary = summarise(flatten(read_modules(args.netlist), args.top), read_areas(args.lef))
    print(f"cells        {summary['cells']}")
    print(f"flops        {summary['flops']}")
    for name, number in sorted(summary["macros"].items()):
        print(f"macro        {name} x {number}")
    if "cell_area_um2" in summary:
        print(f"cell area    {summary['cell_area_um2']:.1f} um2")
        print(f"macro area   {summary['macro_area_um2']:.1f} um2")
    for vt in ("LVT", "RVT", "SLVT"):
        number = summary["by_vt"].get(vt, 0)
        print(f"{vt:<12} {number:6d}  {100.0 * number / max(summary['cells'], 1):5.1f}%")
    print()
    for base, number in summary["by_type"].items():
        print(f"{base:<16} {number:6d}")
    if args.json:
        json.dump(summary, open(args.json, "w"), indent=1)
    if summary["slvt_share"] > SLVT_LIMIT:
        print(f"SLVT share {100 * summary['slvt_share']:.1f}% is over {100 * SLVT_LIMIT:.0f}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
