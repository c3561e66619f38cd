#!/usr/bin/env python3
"""Write the hand-off package's README.txt, MANIFEST.txt and SHA256SUMS from the files it holds."""
import argparse
import collections
import hashlib
import os
import re
import sys

LEVELS = ["ldpc_top", "ldpc_engine"]
CORNERS = ["ss", "tt", "ff"]
MODES = ["func", "shift"]
SIDES = ["west", "north", "east", "south"]


class PackageError(Exception):
    pass


def expected_files():
    files = ["cells/approved_cells.py", "cells/approved_cells.cmd",
             "scan/scan_chains.txt", "scan/ldpc_top_chain_order.txt", "scan/ldpc_engine_chain_order.txt"]
    for level in LEVELS:
        files += [f"gds/{level}.gds", f"lef/{level}.lef", f"netlist/{level}.v"]
        files += [f"lib/{level}_{corner}.lib" for corner in CORNERS]
        files += [f"spef/{level}_{corner}.spef" for corner in CORNERS]
        files += [f"sdc/{level}_{mode}.sdc" for mode in MODES]
    return files


# LEF
def routing_layers(tech_lef):
    text = open(tech_lef).read()
    layers = re.findall(r"^LAYER (\S+)\s*\n\s*TYPE ROUTING", text, re.M)
    if not layers:
        raise PackageError(f"{tech_lef}: no routing layers")
    return layers


def read_lef(path, level):
    text = open(path).read()
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    if not size:
        raise PackageError(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = collections.defaultdict(lambda: collections.Counter())
    supplies = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        name, body = match.groups()
        rects = [tuple(float(v) for v in r) for r in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body)]
        layers = sorted(set(re.findall(r"LAYER (\S+)", body)))
        if not rects:
            raise PackageError(f"{path}: pin {name} has no shape")
        if "USE POWER" in body or "USE GROUND" in body:
            widths = collections.Counter(round(min(r[2] - r[0], r[3] - r[1]), 3) for r in rects)
            supplies[name] = (layers, len(rects), widths.most_common(1)[0][0])
            continue
        x0, y0, x1, y1 = rects[0]
        tolerance = 0.001
        if x0 <= tolerance:
            side = "west"
        elif x1 >= width - tolerance:
            side = "east"
        elif y0 <= tolerance:
            side = "south"
        elif y1 >= height - tolerance:
            side = "north"
        else:
            raise PackageError(f"{path}: pin {name} is not on an edge")
        pins[(side, layers[0])][name.split("[")[0]] += 1
    obstructions = {}
    block = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.setdefault(layer, []).append(tuple(float(v) for v in words[1:5]))
    return {"level": level, "width": width, "height": height, "pins": pins, "supplies": supplies,
            "obstructions": obstructions}


def layer_use(lef, layers):
    """Routing layers blocked over the whole outline, blocked in part, and free."""
    whole, part, free = [], [], []
    for layer in layers:
        boxes = lef["obstructions"].get(layer, [])
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)
        if not boxes:
            free.append(layer)
        elif area >= 0.99 * lef["width"] * lef["height"]:
            whole.append(layer)
        else:
            part.append((layer, boxes))
    return whole, part, free


# REPORTS
def read_arrivals(path):
    found = {"flops": {}, "macros": {}, "references": {}, "engines": {}, "insertion": None}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words[:1] == ["corner"]:
            continue
        if words[:1] == ["clock"] and len(words) == 11:
            figures = dict(zip(words[3::2], words[4::2]))
            key = "flops" if words[2] == "flops" else "macros"
            found[key][words[1]] = {name: float(value) for name, value in figures.items()}
        elif words[:1] == ["reference"] and len(words) == 5:
            found["references"][words[1]] = (words[2], float(words[4]))
        elif words[:1] == ["engine_view_insertion_ps"]:
            found["insertion"] = float(words[1])
        elif words[:1] == ["engine"] and len(words) == 4:
            found["engines"][words[1]] = float(words[3])
        else:
            raise PackageError(f"{path}:{number}: unparsed line '{line.rstrip()}'")
    if "clk" not in found["flops"]:
        raise PackageError(f"{path}: no clk arrival")
    return found


def arrival_table(package):
    arrivals = {(level, corner): read_arrivals(f"{package}/reports/clock_arrival_{level}_{corner}.txt")
                for level in LEVELS for corner in CORNERS}
    lines = [f"{'corner':<7}{'top clk':>10}{'top reg_clk':>13}{'engines at top':>18}{'engine flops':>14}{'engine macros':>15}"]
    for corner in CORNERS:
        top = arrivals[("ldpc_top", corner)]
        engine = arrivals[("ldpc_engine", corner)]
        inside = engine["flops"]["clk"]["mean_ps"]
        engines = [pin + inside for pin in top["engines"].values()]
        if len(engines) != 8:
            raise PackageError(f"{len(engines)} engines in the top's {corner} report")
        lines.append(f"{corner.upper():<7}{top['flops']['clk']['mean_ps']:>10.1f}{top['flops']['reg_clk']['mean_ps']:>13.1f}"
                     f"{min(engines):>9.1f} to {max(engines):<6.1f}{inside:>14.1f}{engine['macros']['clk']['mean_ps']:>15.1f}")
    references = []
    for level in LEVELS:
        for clock, (pin, _) in sorted(arrivals[(level, "ss")]["references"].items()):
            offsets = []
            for corner in CORNERS:
                found = arrivals[(level, corner)]
                reference, time = found["references"][clock]
                if reference != pin:
                    raise PackageError(f"{level}: the {clock} reference pin differs between corners")
                offsets.append(f"{corner.upper()} {time - found['flops'][clock]['mean_ps']:+.1f} ps")
            references.append(f"  {level} {clock}: {pin}, off the mean by {', '.join(offsets)}")
    return lines, references


# README
def readme(package, tech_lef):
    layers = routing_layers(tech_lef)
    lefs = {level: read_lef(f"{package}/lef/{level}.lef", level) for level in LEVELS}
    table, references = arrival_table(package)
    scan = open(f"{package}/scan/scan_chains.txt").read()
    chain_count = len(re.findall(r"^\s+\d+\s+scan_in\[", scan.split("ldpc_engine, each")[0], re.M))
    command = open(f"{package}/cells/approved_cells.cmd").read().strip()

    lines = ["Huntsville-LDPC hand-off package",
             "",
             "ldpc_top is the eight-engine layered LDPC decoder, built for ASAP7 with the product's approved",
             "cell list. ldpc_engine is its decoding engine, a hard macro placed eight times inside it. Every",
             "file was written by make handoff from the routed databases of both levels. The block is not",
             "signed off; the integration notes list every open item with its figure.",
             "",
             "Files",
             "",
             "  gds/      layouts; ldpc_top.gds holds the routed engine under its eight instances. The SRAM and",
             "            register-file cells (fakeram_256x128, fakeregfile_64x64) are empty, as the kit has",
             "            no layout for them",
             "  lef/      abstracts with pins, supply pins and obstructions",
             "  lib/      timing models at SS, TT and FF, one corner a session, written without driving cells",
             "  netlist/  the routed netlists with scan; ldpc_top.v instantiates ldpc_engine, whose netlist",
             "            is ldpc_engine.v, and holds taps and fillers, which have no Liberty",
             "  spef/     parasitics of each level at SS, TT and FF",
             "  sdc/      constraints of the functional and the scan shift mode, with no variables",
             "  scan/     the scan chains, traced through both netlists, and each chain's order",
             "  cells/    the script that derives the approved cell list from the kit, and its command",
             "",
             "Outline and pins",
             ""]
    for level in LEVELS:
        lef = lefs[level]
        lines.append(f"  {level}: {lef['width']:.3f} x {lef['height']:.3f} um")
        for side in SIDES:
            groups = [(layer, names) for (pin_side, layer), names in sorted(lef["pins"].items()) if pin_side == side]
            for layer, names in groups:
                listed = ", ".join(f"{name}[{count}]" if count > 1 else name for name, count in sorted(names.items()))
                lines.append(f"    {side:<6} {layer}: {listed}")
        for name, (supply_layers, count, width) in sorted(lef["supplies"].items()):
            lines.append(f"    {name}: {count} shapes on {', '.join(supply_layers)}, {width:g} um wide")
    lines += ["",
              "Layers over the block",
              ""]
    for level in LEVELS:
        whole, part, free = layer_use(lefs[level], layers)
        lines.append(f"  {level}: blocked over the whole outline on {', '.join(whole) or 'no layer'}")
        for layer, boxes in part:
            lowest = min(box[1] for box in boxes)
            highest = max(box[3] for box in boxes)
            lines.append(f"    {layer} blocked from y = {lowest:g} to {highest:g} um; the rest of the outline is open")
        lines.append(f"    free for wiring above or across it: {', '.join(free) or 'none'}")
    lines += ["  The top routes its signals up to M7 and carries its supply mesh on M8 and M9, whose M9",
              "  straps are its VDD and VSS pins. Over ldpc_top the SoC may only land its bumps or supply",
              "  on those M9 straps and must route nothing on M1 to M9. Inside the block, ldpc_engine leaves",
              "  M7 and above to the top, and opens its M6 bus band.",
              "",
              "Clock arrival at the registers (ps, midway between early and late, from the clock port)",
              ""]
    lines += ["  " + line for line in table]
    lines += ["",
              "  Engines at top is each engine's clk pin plus the engine's own mean. Every port budget counts",
              "  from the mean arrival at the block's registers, so the SoC's registers on the block's ports",
              "  must see their clock that long after the block's clk or reg_clk pin, at each corner.",
              "",
              "SDC",
              "",
              "  Each mode's file was written by write_sdc after the project's SDC had been read in OpenROAD",
              "  on the routed database, with SIGNOFF_MODE set and the parasitics of all three corners, as",
              "  sign-off reads it. Budgets are plain numbers in ps and count from one register's clock pin",
              "  (-reference_pin), the one nearest the mean arrival at every corner:"]
    lines += references
    lines += ["",
              "SPEF",
              "",
              "  ASAP7 has one set of extraction rules, so sign-off extracts each level once and times that",
              "  extraction at SS, TT and FF. The three files of a level are one file under three names",
              "  (hard links). Read the engine's SPEF under each engine instance (read_spef -path).",
              "",
              "Scan",
              "",
              f"  ldpc_top has {chain_count} chains; scan/scan_chains.txt gives each one's ports, clock, length,",
              "  inverting cells and polarity.",
              "",
              "Approved cells",
              "",
              f"  From cells/: {command}",
              "  It writes approved_cells.txt, clock_cells.txt, dont_use.txt and physical_cells.txt. Every",
              "  netlist here uses listed cells only.",
              "",
              "Caveats",
              "",
              "  The SRAM and register-file views are typical-only, so every slack that involves a macro is an",
              "  estimate. In the shift mode OpenSTA passes no clock through a kit clock gate (ICG) whose SE",
              "  is held at 1, so with the kit's Liberty the registers behind the gates go untimed there.",
              "  The timing models give VDD and VSS as input pins without arcs, and the netlists leave them",
              "  open. MANIFEST.txt lists every file with its size, and SHA256SUMS checks them",
              "  (sha256sum -c SHA256SUMS).",
              ""]
    return "\n".join(lines)


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("package")
    parser.add_argument("--tech-lef", required=True)
    arguments = parser.parse_args()
    package = arguments.package

    files = expected_files()
    missing = [name for name in files if not os.path.isfile(f"{package}/{name}") or os.path.getsize(f"{package}/{name}") == 0]
    if missing:
        print(f"handoff_package: missing or empty: {', '.join(missing)}", file=sys.stderr)
        return 1
    try:
        text = readme(package, arguments.tech_lef)
    except (PackageError, OSError, KeyError, ValueError) as error:
        print(f"handoff_package: {error}", file=sys.stderr)
        return 1
    open(f"{package}/README.txt", "w").write(text)

    files = sorted(files + ["README.txt"])
    with open(f"{package}/MANIFEST.txt", "w") as handle:
        for name in files:
            handle.write(f"{os.path.getsize(f'{package}/{name}'):>12}  {name}\n")
    with open(f"{package}/SHA256SUMS", "w") as handle:
        for name in files:
            handle.write(f"{digest(f'{package}/{name}')}  {name}\n")
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
