#!/usr/bin/env python3
import argparse
import glob
import gzip
import itertools
import os
import re
import struct
import sys
from concurrent.futures import ProcessPoolExecutor

VT_BY_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL|SRAM)$")
LIBRARY_FILE = re.compile(r"^asap7sc7p5t_\w+?_(LVT|RVT|SLVT|SRAM)_(FF|SS|TT)_\w+\.lib(\.gz)?$")
GROUP_LINE = re.compile(r"^(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE_LINE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;")

MAX_STACK = 2                 # transistors in series allowed in an AND-OR compound cell
MAX_INPUTS = 12               # truth tables beyond this are refused, not guessed

# Reasons, in the order a cell is charged with them
REASONS = [
    ("sram_vt", "SRAM-Vt library, not approved for logic"),
    ("no_layout", "no layout in the kit GDS"),
    ("slvt_sequential", "SLVT flop, latch or clock gate"),
    ("slvt_clock_tree", "SLVT clock-tree cell"),
    ("xp33", "xp33 drive strength"),
    ("adder", "full or half adder"),
    ("majority", "majority function"),
    ("stack", "AND-OR compound cell with three or more in series"),
]


class KitError(Exception):
    pass


# LIBERTY READER

def read_liberty(path):
    """Cells of one Liberty file: {name: {"kind", "pins", "file"}}."""
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    stack = []
    cell = None
    pin = None
    in_comment = False
    with opener(path, "rt", errors="replace") as handle:
        for line in handle:
            if in_comment:
                end = line.find("*/")
                if end < 0:
                    continue
                line = line[end + 2:]
                in_comment = False
            if "/*" in line:
                start = line.find("/*")
                end = line.find("*/", start + 2)
                if end < 0:
                    in_comment = True
                    line = line[:start]
                else:
                    line = line[:start] + line[end + 2:]
            text = line.strip()
            if not text:
                continue
            opens = text.count("{")
            closes = text.count("}")
            depth = len(stack)
            if opens == 0 and closes == 0 and depth > 3:
                continue

            group = GROUP_LINE.match(text) if opens else None
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                if kind == "cell" and depth == 1:
                    cell = {"kind": "comb", "pins": {}, "file": os.path.basename(path)}
                    cells[name] = cell
                elif cell is not None and depth == 2:
                    if kind in ("pin", "bundle", "bus"):
                        pin = {"direction": None, "function": None, "clock": False, "group": kind}
                        cell["pins"][name] = pin
                    elif kind in ("ff", "ff_bank"):
                        cell["kind"] = "flop"
                    elif kind == "latch":
                        cell["kind"] = "latch"
                    elif kind == "statetable" and cell["kind"] == "comb":
                        cell["kind"] = "state"
                    elif kind == "test_cell":
                        raise KitError(f"{path}: cell group {kind} is not handled")
                stack.append(kind)
                opens -= 1
            elif cell is not None and depth in (2, 3):
                attribute = ATTRIBUTE_LINE.match(text)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip('"')
                    if depth == 2 and key == "clock_gating_integrated_cell":
                        cell["kind"] = "icg"
                    elif depth == 3 and stack[-1] in ("pin", "bundle", "bus"):
                        if key == "direction":
                            pin["direction"] = value
                        elif key in ("function", "state_function"):
                            pin["function"] = value
                        elif key == "clock" and value == "true":
                            pin["clock"] = True

            for _ in range(opens):
                stack.append("{")
            for _ in range(closes):
                if not stack:
                    raise KitError(f"{path}: unbalanced braces")
                closed = stack.pop()
                if closed == "cell":
                    cell = None
                elif closed in ("pin", "bundle", "bus") and len(stack) == 2:
                    pin = None
    if stack:
        raise KitError(f"{path}: file ends inside a group")
    return cells


def liberty_files(kit_dir):
    names = sorted(os.path.basename(p) for p in glob.glob(os.path.join(kit_dir, "*.lib")) +
                   glob.glob(os.path.join(kit_dir, "*.lib.gz")))
    standard = [n for n in names if n.startswith("asap7sc7p5t_")]
    macros = [n for n in names if not n.startswith("asap7sc7p5t_")]
    for name in standard:
        if not LIBRARY_FILE.match(name):
            raise KitError(f"{name}: library name does not give its Vt and corner")
    return [os.path.join(kit_dir, n) for n in standard], macros


def read_kit(kit_dir, jobs=None):
    """Every standard cell of the kit, with its function checked equal in all corners."""
    files, macros = liberty_files(kit_dir)
    if not files:
        raise KitError(f"no standard-cell Liberty in {kit_dir}")
    with ProcessPoolExecutor(max_workers=jobs) as pool:
        per_file = list(pool.map(read_liberty, files))
    kit = {}
    for path, cells in zip(files, per_file):
        file_vt = LIBRARY_FILE.match(os.path.basename(path)).group(1)
        for name, cell in cells.items():
            match = CELL_NAME.match(name)
            if not match:
                raise KitError(f"{path}: cell {name} does not follow the kit's naming")
            vt = VT_BY_SUFFIX[match.group(2)]
            if vt != file_vt:
                raise KitError(f"{path}: cell {name} is {vt} in a {file_vt} library")
            view = (cell["kind"], {p: (d["group"], d["direction"], d["function"], d["clock"])
                                   for p, d in cell["pins"].items()})
            if name in kit:
                if kit[name]["view"] != view:
                    raise KitError(f"{name}: {path} differs from {kit[name]['files'][0]}")
                kit[name]["files"].append(os.path.basename(path))
            else:
                kit[name] = {"base": match.group(1), "vt": vt, "kind": cell["kind"], "pins": cell["pins"],
                             "view": view, "files": [os.path.basename(path)]}
    return kit, macros


def gds_structures(gds_dir):
    names = set()
    paths = sorted(glob.glob(os.path.join(gds_dir, "*.gds")))
    if not paths:
        raise KitError(f"no GDS in {gds_dir}")
    for path in paths:
        with open(path, "rb") as handle:
            data = handle.read()
        offset = 0
        while offset + 4 <= len(data):
            length, record = struct.unpack_from(">HH", data, offset)
            if length < 4:
                break
            if record == 0x0606:
                names.add(data[offset + 4:offset + length].rstrip(b"\0").decode("ascii"))
            offset += length
    return names


# BOOLEAN FUNCTIONS

class FunctionError(Exception):
    pass


TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def parse_function(text):
    """Liberty function to a nested tuple: ('var', n), ('const', v), ('not', x), ('and'|'or'|'xor', [..])."""
    tokens = []
    for word, symbol in TOKEN.findall(text):
        if word:
            tokens.append(("name", word))
        elif symbol.strip():
            if symbol not in "!'*&+|^()":
                raise FunctionError(f"unknown symbol {symbol!r} in {text!r}")
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        terms = [xor_term()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(xor_term())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def xor_term():
        terms = [product()]
        while peek() == ("op", "^"):
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def product():
        factors = [factor()]
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                take()
                factors.append(factor())
            elif kind == "name" or (kind, value) in (("op", "!"), ("op", "(")):
                factors.append(factor())
            else:
                break
        return factors[0] if len(factors) == 1 else ("and", factors)

    def factor():
        kind, value = peek()
        if (kind, value) == ("op", "!"):
            take()
            node = ("not", factor())
        elif (kind, value) == ("op", "("):
            take()
            node = expression()
            if take() != ("op", ")"):
                raise FunctionError(f"unbalanced parenthesis in {text!r}")
        elif kind == "name":
            take()
            if value in ("0", "1"):
                node = ("const", int(value))
            elif value[0].isdigit():
                raise FunctionError(f"bad name {value!r} in {text!r}")
            else:
                node = ("var", value)
        else:
            raise FunctionError(f"unexpected end or symbol in {text!r}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    node = expression()
    if position != len(tokens):
        raise FunctionError(f"trailing text in {text!r}")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    results = [evaluate(child, values) for child in node[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


def variables(node, found=None):
    found = set() if found is None else found
    if node[0] == "var":
        found.add(node[1])
    elif node[0] == "not":
        variables(node[1], found)
    elif node[0] in ("and", "or", "xor"):
        for child in node[1]:
            variables(child, found)
    return found


def truth_table(node, inputs):
    if len(inputs) > MAX_INPUTS:
        raise FunctionError(f"{len(inputs)} inputs is more than this script evaluates")
    table = {}
    for bits in itertools.product((0, 1), repeat=len(inputs)):
        table[bits] = evaluate(node, dict(zip(inputs, bits)))
    return table


def support(table, inputs):
    used = []
    for index, name in enumerate(inputs):
        for bits, value in table.items():
            if bits[index] == 0:
                flipped = bits[:index] + (1,) + bits[index + 1:]
                if table[flipped] != value:
                    used.append(name)
                    break
    return used


def polarity(table, index):
    """+1 positive unate, -1 negative unate, 0 binate, in the input at index."""
    rises = falls = False
    for bits, value in table.items():
        if bits[index] == 0:
            flipped = table[bits[:index] + (1,) + bits[index + 1:]]
            rises |= flipped > value
            falls |= flipped < value
    if rises and falls:
        return 0
    return -1 if falls else 1


def is_parity(table):
    base = table[tuple(0 for _ in next(iter(table)))]
    return all(value == (sum(bits) + base) % 2 for bits, value in table.items())


def is_majority(table):
    if len(next(iter(table))) != 3:
        return False
    upright = all(value == int(sum(bits) >= 2) for bits, value in table.items())
    inverted = all(value == int(sum(bits) < 2) for bits, value in table.items())
    return upright or inverted


# SERIES-PARALLEL NETWORK

def minimal_terms(table, inputs):
    """Prime implicants of a positive monotone function, as frozensets of input names."""
    true_sets = [frozenset(n for n, b in zip(inputs, bits) if b) for bits, value in table.items() if value]
    return {s for s in true_sets if not any(o < s for o in true_sets)}


def components(names, linked):
    remaining = set(names)
    groups = []
    while remaining:
        seed = remaining.pop()
        group = {seed}
        frontier = [seed]
        while frontier:
            current = frontier.pop()
            for other in list(remaining):
                if linked(current, other):
                    remaining.discard(other)
                    group.add(other)
                    frontier.append(other)
        groups.append(frozenset(group))
    return groups


def factor(names, terms):
    """Read-once AND/OR tree of a monotone function given by its prime implicants."""
    if len(names) == 1:
        return ("var", next(iter(names)))
    together = {(a, b) for term in terms for a in term for b in term}
    alternatives = components(names, lambda a, b: (a, b) in together)
    if len(alternatives) > 1:
        return ("or", [factor(group, {t for t in terms if t <= group}) for group in alternatives])
    series = components(names, lambda a, b: (a, b) not in together)
    if len(series) > 1:
        parts = [{t & group for t in terms} for group in series]
        rebuilt = {frozenset().union(*choice) for choice in itertools.product(*parts)}
        if rebuilt != set(terms):
            raise FunctionError("not a single series-parallel network")
        return ("and", [factor(group, part) for group, part in zip(series, parts)])
    raise FunctionError("not a single series-parallel network")


def series_depth(node, pull_up=False):
    """Transistors in series: NMOS puts an AND in series, the PMOS dual puts an OR in series."""
    if node[0] == "var":
        return 1
    depths = [series_depth(child, pull_up) for child in node[1]]
    in_series = (node[0] == "and") != pull_up
    return sum(depths) if in_series else max(depths)


def operators(node, found=None):
    found = set() if found is None else found
    if node[0] in ("and", "or"):
        found.add(node[0])
        for child in node[1]:
            operators(child, found)
    return found


def analyse_output(text, inputs):
    """Class and stack depths of one output function, taken from its truth table."""
    node = parse_function(text)
    unknown = variables(node) - set(inputs)
    if unknown:
        raise FunctionError(f"{text!r} names {sorted(unknown)}, which are not inputs")
    table = truth_table(node, inputs)
    used = support(table, inputs)
    if not used:
        return {"class": "constant"}
    positions = [inputs.index(name) for name in used]
    table = {bits: value for bits, value in table.items()
             if all(bits[i] == 0 for i in range(len(inputs)) if i not in positions)}
    table = {tuple(bits[i] for i in positions): value for bits, value in table.items()}
    signs = [polarity(table, i) for i in range(len(used))]
    if 0 in signs:
        if is_parity(table):
            return {"class": "parity", "inputs": used}
        raise FunctionError(f"{text!r} is binate and not a parity")
    if len(set(signs)) > 1:
        raise FunctionError(f"{text!r} mixes positive and negative inputs")

    # A non-inverting cell is taken as its inverting core stage plus an output inverter. Either way
    # the NMOS network conducts exactly when the monotone function below is true.
    inverting = signs[0] < 0
    if is_majority(table):
        return {"class": "majority", "inputs": used}
    pull_down = {bits: 1 - value for bits, value in table.items()} if inverting else table
    tree = factor(frozenset(used), minimal_terms(pull_down, used))
    if truth_table(tree, used) != pull_down:
        raise FunctionError(f"{text!r}: factored network does not reproduce the function")
    return {
        "class": "compound" if operators(tree) == {"and", "or"} else "simple",
        "inputs": used,
        "inverting": inverting,
        "nmos": series_depth(tree),
        "pmos": series_depth(tree, pull_up=True),
    }


# RULES

def classify(name, cell, layouts):
    """Kind, stack depths and the list of reasons against the cell."""
    inputs = sorted(p for p, d in cell["pins"].items() if d["direction"] == "input")
    outputs = sorted(p for p, d in cell["pins"].items() if d["direction"] == "output")
    clock_pins = sorted(p for p, d in cell["pins"].items() if d["clock"])
    record = {"name": name, "vt": cell["vt"], "kind": cell["kind"], "nmos": "", "pmos": "",
              "clock_pins": clock_pins, "reasons": []}
    reasons = record["reasons"]

    if cell["kind"] == "comb":
        if any(d["group"] != "pin" for d in cell["pins"].values()):
            raise FunctionError(f"{name}: combinational cell with a bus or bundle")
        if not outputs:
            raise FunctionError(f"{name}: no output pin")
        results = []
        for pin in outputs:
            text = cell["pins"][pin]["function"]
            if text is None:
                raise FunctionError(f"{name}/{pin}: no function")
            try:
                results.append(analyse_output(text, inputs))
            except FunctionError as error:
                raise FunctionError(f"{name}/{pin}: {error}")
        classes = {r["class"] for r in results}
        if len(results) > 1:
            if "parity" in classes and len(inputs) in (2, 3):
                record["kind"] = "adder"
            else:
                raise FunctionError(f"{name}: several outputs, and not an adder")
        else:
            result = results[0]
            record["kind"] = result["class"]
            if result["class"] in ("simple", "compound"):
                record["nmos"], record["pmos"] = result["nmos"], result["pmos"]
                if result["class"] == "simple" and len(result["inputs"]) == 1:
                    record["kind"] = "inverter" if result["inverting"] else "buffer"
    elif cell["kind"] == "state":
        raise FunctionError(f"{name}: state table without a clock-gating attribute")

    if cell["vt"] == "SRAM":
        reasons.append("sram_vt")
    if name not in layouts:
        reasons.append("no_layout")
    if cell["vt"] == "SLVT" and record["kind"] in ("flop", "latch", "icg"):
        reasons.append("slvt_sequential")
    # Liberty has no attribute for clock-tree cells, so the kit's CK prefix is taken to mark them.
    if cell["vt"] == "SLVT" and cell["base"].startswith("CK"):
        reasons.append("slvt_clock_tree")
    if "xp33" in cell["base"]:
        reasons.append("xp33")
    if record["kind"] == "adder":
        reasons.append("adder")
    if record["kind"] == "majority" or (record["kind"] == "adder" and len(inputs) == 3):
        reasons.append("majority")
    if record["kind"] == "compound" and max(record["nmos"], record["pmos"]) > MAX_STACK:
        reasons.append("stack")
    return record


def clock_cell(record, cell):
    """Approved, not SLVT, and a plain buffer, inverter or clock gate."""
    if record["reasons"] or cell["vt"] == "SLVT":
        return False
    if record["kind"] == "icg":
        return True
    # HB cells are hold buffers with slow edges, which would break the clock slew limit in a tree.
    return record["kind"] in ("buffer", "inverter") and not cell["base"].startswith("HB")


def derive(kit, layouts):
    records = {}
    for name in sorted(kit):
        records[name] = classify(name, kit[name], layouts)
    approved = [n for n, r in records.items() if not r["reasons"]]
    excluded = [n for n, r in records.items() if r["reasons"]]
    clock = [n for n in approved if clock_cell(records[n], kit[n])]
    return records, approved, excluded, clock


def physical_cells(lef_dir, kit):
    """Kit macros with supply pins only (fill, decap, taps); they carry no logic and have no Liberty."""
    paths = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_*.lef")))
    if not paths:
        raise KitError(f"no cell LEF in {lef_dir}")
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = set()
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[:1] == ["USE"]:
                    pins[macro].add(words[1])
                elif macro and words[:2] == ["END", pin]:
                    pin = None
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    physical = []
    for name, uses in pins.items():
        match = CELL_NAME.match(name)
        if name in kit or not match or match.group(2) == "SRAM":
            continue
        if uses and uses <= {"POWER", "GROUND"}:
            physical.append(name)
    return sorted(physical)


# OUTPUT

def write_list(path, names):
    with open(path, "w") as handle:
        handle.writelines(n + "\n" for n in names)


def summary(records, approved, excluded, clock, physical, macros, kit_dir):
    lines = [f"kit: {kit_dir}", f"cells read: {len(records)}", f"approved: {len(approved)}",
             f"excluded: {len(excluded)}", f"clock list: {len(clock)}", "",
             f"{'reason':18} {'first':>6} {'any':>6}  meaning"]
    for key, meaning in REASONS:
        first = sum(1 for n in excluded if records[n]["reasons"][0] == key)
        any_count = sum(1 for n in excluded if key in records[n]["reasons"])
        lines.append(f"{key:18} {first:>6} {any_count:>6}  {meaning}")
    lines.append("")
    for vt in ("LVT", "RVT", "SLVT", "SRAM"):
        count = sum(1 for n in approved if records[n]["vt"] == vt)
        lines.append(f"approved {vt}: {count}")
    kinds = {}
    for name in clock:
        kinds[records[name]["kind"]] = kinds.get(records[name]["kind"], 0) + 1
    lines.append("clock list by kind: " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())))
    kept = sorted({f"{records[n]['name'].split('_ASAP7')[0]} {records[n]['nmos']}/{records[n]['pmos']}"
                   for n in approved if records[n]["kind"] == "compound"})
    lines.append("compound cells kept, NMOS/PMOS in series: " + ", ".join(kept))
    lines.append(f"physical cells allowed in the layout: {len(physical)} (physical_cells.txt)")
    lines.append(f"memory Liberty files not read: {len(macros)}")
    return "\n".join(lines) + "\n"


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/FLOW_HOME is not set"), "platforms", "asap7")
    parser = argparse.ArgumentParser(description="Derive the approved ASAP7 cell list from the installed kit.")
    parser.add_argument("--kit", default=os.path.join(platform, "lib", "NLDM"), help="Liberty folder")
    parser.add_argument("--gds", default=os.path.join(platform, "gds"), help="cell GDS folder")
    parser.add_argument("--lef", default=os.path.join(platform, "lef"), help="cell LEF folder")
    parser.add_argument("--out", default="build/cells", help="output folder")
    parser.add_argument("--jobs", type=int, default=None)
    arguments = parser.parse_args()

    try:
        kit, macros = read_kit(arguments.kit, arguments.jobs)
        layouts = gds_structures(arguments.gds)
        records, approved, excluded, clock = derive(kit, layouts)
        physical = physical_cells(arguments.lef, kit)
    except (KitError, FunctionError, OSError) as error:
        print(f"approved_cells: {error}", file=sys.stderr)
        return 1
    if not approved or not clock:
        print("approved_cells: empty approved or clock list", file=sys.stderr)
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    write_list(os.path.join(arguments.out, "approved_cells.txt"), approved)
    write_list(os.path.join(arguments.out, "dont_use.txt"), excluded)
    write_list(os.path.join(arguments.out, "clock_cells.txt"), clock)
    write_list(os.path.join(arguments.out, "physical_cells.txt"), physical)
    with open(os.path.join(arguments.out, "cell_table.tsv"), "w") as handle:
        handle.write("cell\tvt\tkind\tclock_pins\tnmos\tpmos\tverdict\treasons\n")
        for name, record in records.items():
            verdict = "excluded" if record["reasons"] else ("clock" if name in clock else "approved")
            handle.write(f"{name}\t{record['vt']}\t{record['kind']}\t{','.join(record['clock_pins'])}\t"
                         f"{record['nmos']}\t{record['pmos']}\t{verdict}\t{','.join(record['reasons'])}\n")
    text = summary(records, approved, excluded, clock, physical, macros, arguments.kit)
    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
