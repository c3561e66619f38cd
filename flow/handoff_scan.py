#!/usr/bin/env python3
"""Trace the scan chains of the routed netlists and describe them for the hand-off package."""
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[.(){},;\[\]:]|\d+")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+?)\s*;\s*$")
REPORT_LINE = re.compile(r"^(\d+) (true|inverted) (\S+)$")

FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\d+xp\d+)_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
ENGINE = "ldpc_engine"


class NetlistError(Exception):
    pass


class Netlist:
    """One flat module: its ports, and each instance's master and pin nets."""

    def __init__(self, path):
        self.path = path
        self.name = None
        self.ports = {}                      # port bit: direction
        self.masters = {}                    # instance: master
        self.pins = {}                       # instance: {pin: net}
        self.driver = {}                     # net: (instance, pin), or (None, port) for an input port
        self.loads = defaultdict(list)       # net: [(instance, pin)], (None, port) for an output port
        self.read()

    def read(self):
        text = open(self.path).read()
        header, _, body = text.partition(";")
        match = re.match(r"\s*module\s+(\S+)", header)
        if not match:
            raise NetlistError(f"{self.path}: no module header")
        self.name = match.group(1)
        widths = {}
        for statement in body.split(";\n"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            declaration = DECLARATION.match(statement + ";")
            if declaration:
                kind, high, low, names = declaration.groups()
                for name in names.split(","):
                    name = name.strip()
                    bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(high), int(low) - 1, -1)]
                    widths[name] = bits
                    if kind != "wire":
                        for bit in bits:
                            self.ports[bit] = kind
                continue
            self.read_instance(statement, widths)
        for port, direction in self.ports.items():
            if direction == "input":
                self.set_driver(port, (None, port))
            elif direction == "output":
                self.loads[port].append((None, port))

    def read_instance(self, statement, widths):
        tokens = TOKEN.findall(statement)
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            raise NetlistError(f"{self.path}: unparsed statement '{statement[:120]}'")
        master, instance = tokens[0], tokens[1].lstrip("\\")
        self.masters[instance] = master
        connections = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise NetlistError(f"{self.path}: unparsed connection in {instance}")
            pin = tokens[position + 1]
            depth = 0
            end = position + 2
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            nets = [token for token in tokens[position + 3:end] if token not in "{},"]
            if len(nets) == 1 and nets[0] in widths and len(widths[nets[0]]) > 1:
                nets = widths[nets[0]]
            if len(nets) == 1 and tokens[position + 3] != "{":
                connections[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    connections[f"{pin}[{bit}]"] = net
            position = end + 1
        self.pins[instance] = connections
        for pin, net in connections.items():
            if is_output(master, pin):
                self.set_driver(net, (instance, pin))
            else:
                self.loads[net].append((instance, pin))

    def set_driver(self, net, source):
        if net in self.driver and self.driver[net] != source:
            raise NetlistError(f"{self.path}: net {net} has two drivers")
        self.driver[net] = source


def is_output(master, pin):
    if master == ENGINE:
        return pin.split("[")[0] in {"scan_out", "ret_valid", "ret_last", "ret_data", "sts_free", "sts_done"}
    return pin in {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def kind(master):
    if FLOP.match(master):
        return "flop"
    if INVERTER.match(master):
        return "inverter"
    if BUFFER.match(master):
        return "buffer"
    return "other"


def follow(netlist, net, targets):
    """The target (instance, pin) reached from a net through buffers and inverters alone, and the inverters passed."""
    found = []
    stack = [(net, 0, ())]
    seen = set()
    while stack:
        net, inversions, cells = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if (instance, pin) in targets:
                found.append(((instance, pin), inversions, cells))
                continue
            if instance is None:
                continue
            master = netlist.masters[instance]
            step = kind(master)
            if step in {"buffer", "inverter"} and pin == "A":
                stack.append((netlist.pins[instance]["Y"], inversions + (step == "inverter"), cells + (master,)))
    if len(found) != 1:
        raise NetlistError(f"{netlist.path}: {len(found)} chain successors of net {net}")
    return found[0]


def clock_source(netlist, instance, pin="CLK"):
    """The port, or engine pin, that clocks a pin, and whether its edge is inverted on the way."""
    net = netlist.pins[instance].get(pin)
    inverted = False
    for _ in range(64):
        if net is None or net not in netlist.driver:
            raise NetlistError(f"{netlist.path}: clock of {instance} is not driven")
        driver, driver_pin = netlist.driver[net]
        if driver is None:
            return driver_pin, inverted
        step = kind(netlist.masters[driver])
        if step in {"buffer", "inverter"}:
            inverted ^= step == "inverter"
            net = netlist.pins[driver]["A"]
        elif CLOCK_GATE.match(netlist.masters[driver]):
            net = netlist.pins[driver]["CLK"]
        else:
            raise NetlistError(f"{netlist.path}: clock of {instance} passes {netlist.masters[driver]} {driver}")
    raise NetlistError(f"{netlist.path}: clock of {instance} is too deep")


def read_report(path):
    chains = defaultdict(list)
    for number, line in enumerate(open(path), 1):
        match = REPORT_LINE.match(line.strip())
        if not match:
            raise NetlistError(f"{path}:{number}: unparsed line '{line.rstrip()}'")
        name = match.group(3).replace("\\[", "[").replace("\\]", "]")
        chains[int(match.group(1))].append((name, match.group(2)))
    if not chains:
        raise NetlistError(f"{path}: no chains")
    return chains


def trace_chain(netlist, chain, members, engine_chains):
    """Walk a chain from scan_in to scan_out in the reported order, and give every stage its polarity."""
    scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
    if netlist.ports.get(scan_in) != "input" or netlist.ports.get(scan_out) != "output":
        raise NetlistError(f"{netlist.path}: no ports {scan_in} and {scan_out}")
    stages = []
    inverters = 0
    polarity = False
    net = scan_in
    for position, (name, reported) in enumerate(members, 1):
        if kind(netlist.masters.get(name, "")) != "flop":
            raise NetlistError(f"{netlist.path}: chain {chain} member {name} is no scan flop")
        if reported != ("inverted" if position % 2 else "true"):
            raise NetlistError(f"chain {chain}: {name} is reported {reported} at position {position}")
        _, passed, _ = follow(netlist, net, {(name, "SI")})
        inverters += passed
        polarity ^= passed % 2 == 0
        stages.append((name, polarity))
        net = netlist.pins[name]["QN"]

    # Engine chains, then the scan_out driver
    engines = [instance for instance, master in netlist.masters.items() if master == ENGINE]
    targets = {(engine, f"scan_in[{k}]") for engine in engines for k in (0, 1)} | {(None, scan_out)}
    through = []
    while True:
        (instance, pin), passed, cells = follow(netlist, net, targets)
        inverters += passed
        polarity ^= passed % 2 == 1
        if instance is None:
            break
        k = int(pin[len("scan_in["):-1])
        if (through and through[-1] != (instance, k - 1)) or (not through and k != 0):
            raise NetlistError(f"chain {chain} enters {instance} at {pin} out of order")
        through.append((instance, k))
        inner = engine_chains[k]
        stages.extend((f"{instance}/{name}", polarity ^ flipped) for name, flipped in inner["stages"])
        inverters += inner["inverters"]
        polarity ^= inner["polarity"]
        net = netlist.pins[instance][f"scan_out[{k}]"]
    return {"stages": stages, "polarity": polarity, "inverters": inverters, "through": through,
            "own": len(members), "scan_in": scan_in, "scan_out": scan_out}


def chain_clock(netlist, chain, members, through):
    clocks = set()
    for name, _ in members:
        clocks.add(clock_source(netlist, name))
    for instance, _ in through:
        clocks.add(clock_source(netlist, instance, "clk"))
    if len(clocks) != 1:
        raise NetlistError(f"chain {chain} mixes clocks {sorted(clocks)}")
    port, inverted = clocks.pop()
    if inverted:
        raise NetlistError(f"chain {chain} takes the inverted {port}")
    return port


def describe(netlist, report, engine_chains):
    chains = {}
    for chain, members in sorted(report.items()):
        traced = trace_chain(netlist, chain, members, engine_chains)
        traced["clock"] = chain_clock(netlist, chain, members, traced["through"])
        chains[chain] = traced
    ports = [port for port in netlist.ports if port.startswith(("scan_in[", "scan_out["))]
    if len(ports) != 2 * len(chains):
        raise NetlistError(f"{netlist.path}: {len(ports)} scan ports for {len(chains)} chains")
    return chains


def write_description(path, top, engine, sources):
    lines = [f"Scan chains traced in {sources['top_netlist']} and {sources['engine_netlist']},",
             f"in the order of {sources['top_report']} and {sources['engine_report']} (flow/handoff_scan.py, make handoff).",
             "",
             "Shift mode: scan_en = 1 and test_mode = 1, both clocks at 100 MHz. Every scan flop is SDFH, whose only",
             "output QN inverts. A chain of N flops shifts in N cycles. Polarity is that of the bit at scan_out against",
             "the bit at scan_in N cycles earlier. Inverters counts the INV cells on the chain between stages,",
             "scan_out drivers included.",
             ""]
    for title, chains in (("ldpc_top", top), ("ldpc_engine, each of its eight instances", engine)):
        lines.append(title)
        lines.append(f"{'chain':>5} {'scan_in':>12} {'scan_out':>12} {'clock':>8} {'flops':>6} {'own':>5} "
                     f"{'inverters':>9} {'polarity':>9}  through")
        for chain, traced in sorted(chains.items()):
            through = ", ".join(f"{instance} chain {k}" for instance, k in traced["through"]) or "-"
            lines.append(f"{chain:>5} {traced['scan_in']:>12} {traced['scan_out']:>12} {traced['clock']:>8} "
                         f"{len(traced['stages']):>6} {traced['own']:>5} {traced['inverters']:>9} "
                         f"{'inverted' if traced['polarity'] else 'true':>9}  {through}")
        lines.append("")
    open(path, "w").write("\n".join(lines))


def write_order(path, chains):
    with open(path, "w") as handle:
        handle.write("# chain position polarity instance (polarity of the flop's QN against scan_in)\n")
        for chain, traced in sorted(chains.items()):
            for position, (name, polarity) in enumerate(traced["stages"]):
                handle.write(f"{chain} {position} {'inverted' if polarity else 'true'} {name}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--engine-chains", required=True)
    parser.add_argument("--out", required=True, help="folder for the description and the chain orders")
    arguments = parser.parse_args()

    try:
        engine_netlist = Netlist(arguments.engine_netlist)
        engine = describe(engine_netlist, read_report(arguments.engine_chains), {})
        top_netlist = Netlist(arguments.top_netlist)
        top = describe(top_netlist, read_report(arguments.top_chains), engine)
    except (NetlistError, OSError) as error:
        print(f"handoff_scan: {error}", file=sys.stderr)
        return 1

    sources = {"top_netlist": "ldpc_top.v", "engine_netlist": "ldpc_engine.v",
               "top_report": "the top's chain report", "engine_report": "the engine's"}
    write_description(f"{arguments.out}/scan_chains.txt", top, engine, sources)
    write_order(f"{arguments.out}/ldpc_top_chain_order.txt", top)
    write_order(f"{arguments.out}/ldpc_engine_chain_order.txt", engine)
    print(open(f"{arguments.out}/scan_chains.txt").read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
