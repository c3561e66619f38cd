#!/usr/bin/env python3
import argparse
import glob
import json
import os
import subprocess
import sys
import tempfile

SLVT_SUFFIX = "_ASAP7_75t_SL"
SEQUENTIAL = ("flop", "latch")


def read_lists(folder):
    lists = {}
    for key in ("approved_cells", "clock_cells", "physical_cells"):
        path = os.path.join(folder, key + ".txt")
        with open(path) as handle:
            lists[key] = {line.strip() for line in handle if line.strip()}
        if key != "physical_cells" and not lists[key]:
            raise ValueError(f"{path} is empty")
    table = {}
    with open(os.path.join(folder, "cell_table.tsv")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            table[row["cell"]] = {"kind": row["kind"], "clock_pins": [p for p in row["clock_pins"].split(",") if p]}
    lists["table"] = table
    return lists


# NETLIST WALK, RUN INSIDE OPENROAD

def walk(arguments):
    from openroad import Design, Tech

    lists = read_lists(arguments.lists)
    table = lists["table"]
    tech = Tech()
    if arguments.design.endswith(".odb"):
        design = Design(tech)
        design.readDb(arguments.design)
    else:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        tech.readLef(os.path.join(platform, "asap7_tech_1x_201209.lef"))
        for path in sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_*.lef"))) + arguments.lef:
            tech.readLef(path)
        design = Design(tech)
        design.readVerilog(arguments.design)
        design.link(arguments.top)
    block = design.getBlock()
    if block is None:
        raise RuntimeError(f"{arguments.design}: no design in it")

    masters = {}
    for instance in block.getInsts():
        master = instance.getMaster()
        entry = masters.setdefault(master.getName(), [0, bool(master.isBlock())])
        entry[0] += 1

    # Clock nets, traced forward from the clock ports through every cell that passes the clock on.
    roots = []
    for name in arguments.clock:
        port = block.findBTerm(name)
        if port is not None and port.getNet() is not None:
            roots.append(port.getNet())
    drivers = []
    seen = {net.getName() for net in roots}
    pending = list(roots)
    while pending:
        net = pending.pop()
        for pin in net.getITerms():
            if not pin.isInputSignal():
                continue
            instance = pin.getInst()
            master = instance.getMaster()
            entry = table.get(master.getName())
            if master.isBlock() or entry is None or entry["kind"] in SEQUENTIAL:
                continue
            if entry["kind"] == "icg" and pin.getMTerm().getName() not in entry["clock_pins"]:
                continue
            for output in instance.getITerms():
                driven = output.getNet()
                if not output.isOutputSignal() or driven is None:
                    continue
                drivers.append([instance.getName(), master.getName(), driven.getName()])
                if driven.getName() not in seen:
                    seen.add(driven.getName())
                    pending.append(driven)

    result = {"top": block.getName(), "masters": masters, "clock_ports": [n.getName() for n in roots],
              "clock_nets": len(seen), "clock_drivers": drivers}
    with open(arguments.walk, "w") as handle:
        json.dump(result, handle)


# CHECKS

def judge(result, lists, limit):
    approved, clock, physical = lists["approved_cells"], lists["clock_cells"], lists["physical_cells"]
    logic = unapproved_total = slvt = blocks = filler = 0
    unapproved = {}
    for master, (count, is_block) in sorted(result["masters"].items()):
        if is_block:
            blocks += count
        elif master in physical:
            filler += count
        else:
            logic += count
            if master not in approved:
                unapproved[master] = count
                unapproved_total += count
            if master.endswith(SLVT_SUFFIX):
                slvt += count
    breaches = [d for d in result["clock_drivers"] if d[1] not in clock]
    share = 100.0 * slvt / logic if logic else 0.0

    lines = [f"top: {result['top']}",
             f"instances: {logic} logic, {filler} physical, {blocks} macros and blocks",
             f"clock ports: {' '.join(result['clock_ports'])}, {result['clock_nets']} clock nets, "
             f"{len(result['clock_drivers'])} clock drivers",
             ""]
    for master, count in unapproved.items():
        lines.append(f"unapproved: {master} x {count}")
    for instance, master, net in breaches:
        lines.append(f"clock net {net} driven by {instance} ({master}), which is not in the clock list")
    lines += [f"unapproved_instances {unapproved_total}",
              f"clock_drivers_not_listed {len(breaches)}",
              f"slvt_share_pct {share:.2f} ({slvt} of {logic}, limit {limit:g})"]

    failures = []
    if not logic:
        failures.append("no logic instances")
    if not result["clock_ports"]:
        failures.append("no clock port found")
    if unapproved_total:
        failures.append("unapproved cells")
    if breaches:
        failures.append("clock nets driven by cells outside the clock list")
    if share > limit:
        failures.append("SLVT share over the limit")
    lines.append("CELL REPORT " + ("FAIL: " + "; ".join(failures) if failures else "PASS"))
    return "\n".join(lines) + "\n", not failures


def main():
    parser = argparse.ArgumentParser(description="Approved-cell report on a final database or netlist.")
    parser.add_argument("design", help=".odb, or a flat Verilog netlist with --top")
    parser.add_argument("--top", help="top module of a Verilog netlist")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF for a Verilog netlist")
    parser.add_argument("--lists", default="build/cells", help="folder written by approved_cells.py")
    parser.add_argument("--clock", action="append", help="clock port (default clk and reg_clk)")
    parser.add_argument("--slvt-limit", type=float, default=32.0, help="SLVT share limit in percent")
    parser.add_argument("--out", help="also write the report here")
    parser.add_argument("--walk", help=argparse.SUPPRESS)
    arguments = parser.parse_args()
    arguments.clock = arguments.clock or ["clk", "reg_clk"]

    if arguments.walk:
        walk(arguments)
        return 0

    try:
        lists = read_lists(arguments.lists)
        if not os.path.isfile(arguments.design):
            raise FileNotFoundError(f"{arguments.design} not found")
        if not arguments.design.endswith(".odb") and not arguments.top:
            raise ValueError("a Verilog netlist needs --top")
        if not arguments.design.endswith(".odb") and not os.environ.get("FLOW_HOME"):
            raise ValueError("FLOW_HOME is not set")
    except (OSError, ValueError) as error:
        print(f"cell_report: {error}", file=sys.stderr)
        return 2

    with tempfile.TemporaryDirectory() as folder:
        dump = os.path.join(folder, "walk.json")
        command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__),
                   arguments.design, "--walk", dump, "--lists", arguments.lists]
        command += ["--top", arguments.top] if arguments.top else []
        for path in arguments.lef:
            command += ["--lef", path]
        for name in arguments.clock:
            command += ["--clock", name]
        run = subprocess.run(command, capture_output=True, text=True, timeout=3600)
        if run.returncode != 0 or not os.path.isfile(dump):
            sys.stderr.write(run.stdout + run.stderr)
            print(f"cell_report: openroad failed on {arguments.design}", file=sys.stderr)
            return 2
        with open(dump) as handle:
            result = json.load(handle)

    text, passed = judge(result, lists, arguments.slvt_limit)
    text = f"design: {arguments.design}\n" + text
    print(text, end="")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
