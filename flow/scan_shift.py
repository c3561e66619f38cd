#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a placed netlist in Verilator and compare with the chain report."""
import argparse
import json
import os
import random
import re
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
LIB_GROUPS = ["AO_{}_TT_nldm_211120.lib.gz", "INVBUF_{}_TT_nldm_220122.lib.gz", "OA_{}_TT_nldm_211120.lib.gz",
              "SIMPLE_{}_TT_nldm_211120.lib.gz", "SEQ_{}_TT_nldm_220123.lib"]
MARKER = "1110010"
TAIL = 128


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def run_with_limit(command, timeout, **options):
    """Run a command in its own process group and stop the whole group at the time limit."""
    process = subprocess.Popen(command, start_new_session=True, **options)
    try:
        output = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return None
    return subprocess.CompletedProcess(command, process.returncode, *output)


def read_chains(path):
    """Return {chain: [flop names]}, after checking that the flags alternate from 'inverted'."""
    if not os.path.exists(path):
        fail(f"no chain report {path}")
    chains = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3 or fields[1] not in ("inverted", "true"):
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
        flops = chains.setdefault(int(fields[0]), [])
        expected = "inverted" if len(flops) % 2 == 0 else "true"
        if fields[1] != expected:
            fail(f"{path}:{number}: flop {len(flops) + 1} of chain {fields[0]} is marked {fields[1]}")
        flops.append(fields[2])
    if not chains:
        fail(f"{path} lists no chain")
    return chains


def read_ports(text, module):
    """Return [(direction, width, name)] of a netlist module."""
    start = re.search(rf"^module\s+{re.escape(module)}\s*\(", text, re.M)
    if not start:
        fail(f"no module {module} in the netlist")
    end = text.find("endmodule", start.end())
    if end < 0:
        fail(f"module {module} has no end")
    body = text[start.end():end]
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([\w\\\[\]$.]+)\s*;", body, re.M):
        width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
        ports.append((match.group(1), width, match.group(4)))
    return ports


def scan_out_drivers(text):
    """Return {chain: True when the scan_out driver inverts}."""
    drivers = {}
    for match in re.finditer(r"^\s*(\w+)\s+scan_out_driver_(\d+)\s*\(", text, re.M):
        drivers[int(match.group(2))] = match.group(1).startswith("INV")
    return drivers


def expected_chains(report, text, label):
    """Return {chain: (flops, port inverted)} from a chain report and its netlist."""
    chains = read_chains(report)
    drivers = scan_out_drivers(text)
    expected = {}
    for chain, flops in chains.items():
        if chain not in drivers:
            fail(f"{label}: chain {chain} has no scan_out_driver_{chain}")
        expected[chain] = (len(flops), (len(flops) % 2 == 1) != drivers[chain])
    return expected


def engine_instances(text, module):
    """Return the instance names of a partition in index order."""
    names = re.findall(rf"^\s*{re.escape(module)}\s+(\\?\S+)\s*\(", text, re.M)
    return sorted(names, key=lambda name: [int(number) for number in re.findall(r"\d+", name)])


def masters(texts):
    found = set()
    for text in texts:
        found.update(re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s+\\?\S+\s*\(", text, re.M))
    return found


def write_cell_models(work, used, texts):
    """Write combinational and flop models from Liberty, and the clock gate model under each used name."""
    models = os.path.join(work, "cells.v")
    vts = sorted({name.rsplit("_", 1)[1] for name in used})
    names = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
    libs = [os.path.join(LIB_DIR, "asap7sc7p5t_" + group.format(names[vt])) for vt in vts for group in LIB_GROUPS]
    missing = [lib for lib in libs if not os.path.exists(lib)]
    if missing:
        fail(f"missing Liberty {missing[0]}")
    log = os.path.join(work, "cells.log")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(libs)}; "
                                 f"write_verilog -noattr {models}"], stdout=handle, stderr=subprocess.STDOUT)
    if status.returncode:
        fail(f"yosys could not read the Liberty files, see {log}")

    # read_liberty leaves the clock gate out, since its statetable has no function.
    gate = open(os.path.join(ROOT, "tb/models/ICGx1_ASAP7_75t_R.sv")).read()
    gates = os.path.join(work, "other_cells.sv")
    with open(gates, "w") as handle:
        for name in sorted(name for name in used if name.startswith("ICG")):
            handle.write(gate.replace("ICGx1_ASAP7_75t_R", name) + "\n")

    # Tap cells have no Liberty view and no pins.
    defined = set(re.findall(r"^module\s+(\w+)", open(models).read(), re.M))
    for name in sorted(used - defined):
        if name.startswith("ICG"):
            continue
        if any(re.search(rf"^\s*{name}\s+\S+\s*\(\s*[^)\s]", text, re.M) for text in texts):
            fail(f"no model for {name}")
        with open(gates, "a") as handle:
            handle.write(f"module {name} ();\nendmodule\n")
    return [models, gates]


def write_wrapper(work, top, ports, design, chain_count):
    """Tie every functional input to 0, hold both test inputs at 1, and run every clock from the bench clock."""
    clocks = {clock["port"] for clock in design["clocks"]}
    resets = {design["reset"]["port"]: design["reset"]["active"]}
    resets.update({reset["port"]: reset["active"] for reset in design.get("more_resets", [])})
    connections = []
    for direction, width, name in ports:
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "output":
            connections.append(f".{name}()")
        elif name in clocks:
            connections.append(f".{name}(clk)")
        elif name in ("scan_en", "test_mode"):
            connections.append(f".{name}(1'b1)")
        elif name in resets:
            connections.append(f".{name}({width}'b{'1' if resets[name] == 'low' else '0'})")
        else:
            connections.append(f".{name}({width}'b0)")
    path = os.path.join(work, "scan_dut.sv")
    with open(path, "w") as handle:
        handle.write(f"module scan_dut (\n  input  logic clk,\n  input  logic [{chain_count - 1}:0] scan_in,\n"
                     f"  output logic [{chain_count - 1}:0] scan_out\n);\n\n  {top} dut (\n    "
                     + ",\n    ".join(connections) + "\n  );\n\nendmodule\n")
    return path


def write_engine_view(work, module, ports, chains):
    """Write a partition as its scan chains alone, each a register of the reported length inverting at every stage."""
    lines = [f"module {module} ("]
    lines.append(",\n".join(f"  {direction} logic [{width - 1}:0] {name}" for direction, width, name in ports))
    lines.append(");\n")
    for chain, (flops, inverted) in sorted(chains.items()):
        lines.append(f"  logic [{flops - 1}:0] chain_{chain};\n")
        shift = f"~{{chain_{chain}[{flops - 2}:0], scan_in[{chain}]}}"
        lines.append(f"  always_ff @(posedge clk) if (scan_en) chain_{chain} <= {shift};")
        driver = int(inverted != (flops % 2 == 1))
        lines.append(f"  assign scan_out[{chain}] = chain_{chain}[{flops - 1}] ^ 1'b{driver};\n")
    for direction, width, name in ports:
        if direction == "output" and name != "scan_out":
            lines.append(f"  assign {name} = '0;")
    lines.append("\nendmodule\n")
    path = os.path.join(work, f"{module}_scan_view.sv")
    open(path, "w").write("\n".join(lines))
    return path


def make_pattern(longest):
    """Alternate 0 and 1 for the length of the longest chain, then a marker and a random tail, then flush."""
    generator = random.Random(7)
    bits = [str(cycle % 2) for cycle in range(longest)] + list(MARKER)
    bits += [str(generator.randint(0, 1)) for _ in range(TAIL)]
    return bits + ["0"] * longest


def repeats(pattern, seen, delay, inverted, window):
    """Count the cycles of the window, from its end, over which the output repeats the input."""
    matched = 0
    for cycle in range(window - 1 + delay, delay - 1, -1):
        if (seen[cycle] == "1") != ((pattern[cycle - delay] == "1") != inverted):
            break
        matched += 1
    return matched


def measure(pattern, seen, window):
    """Return (matched, delay, inverted) for the delay at which the output repeats most of the input."""
    best = (0, None, None)
    for delay in range(len(pattern) - window + 1):
        for inverted in (False, True):
            matched = repeats(pattern, seen, delay, inverted, window)
            if matched > best[0]:
                best = (matched, delay, inverted)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the netlist")
    parser.add_argument("--engine-netlist", help="placed partition netlist, instantiated by the level")
    parser.add_argument("--engine-chains", help="scan_chains.txt of the partition")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.work, exist_ok=True)

    # NETLISTS AND REPORTS
    if bool(args.engine_netlist) != bool(args.engine_chains):
        fail("--engine-netlist and --engine-chains go together")
    netlists = [args.netlist] + ([args.engine_netlist] if args.engine_netlist else [])
    for path in netlists:
        if not os.path.exists(path):
            fail(f"no netlist {path}")
    texts = [open(path).read() for path in netlists]
    design_file = os.path.join(ROOT, "design.json" if args.level == "ldpc_top" else f"designs/{args.level}.json")
    design = json.load(open(design_file))
    expected = expected_chains(args.chains, texts[0], args.level)
    ports = read_ports(texts[0], args.level)
    chain_count = dict((name, width) for _, width, name in ports).get("scan_in")
    if chain_count != len(expected):
        fail(f"{args.level} has {chain_count} scan inputs and {len(expected)} chains in {args.chains}")

    # Chain n of the level passes through partition n, its chain 0 and then its
    # chain 1. The partition is simulated as its chains alone, since its own
    # check holds its placed netlist to the same report.
    through = {}
    engine_view = []
    if args.engine_netlist:
        engine = re.search(r"^module\s+(\w+)", texts[1], re.M).group(1)
        engine_chains = expected_chains(args.engine_chains, texts[1], engine)
        engine_view.append(write_engine_view(args.work, engine, read_ports(texts[1], engine), engine_chains))
        for chain, instance in enumerate(engine_instances(texts[0], engine)):
            flops, inverted = expected[chain]
            for part in sorted(engine_chains):
                flops += engine_chains[part][0]
                inverted = inverted != engine_chains[part][1]
            expected[chain] = (flops, inverted)
            through[chain] = instance

    # BUILD
    used = masters(texts[:1])
    sources = write_cell_models(args.work, used, texts[:1])
    sources += [os.path.join(ROOT, "tb/models", name + ".sv") for name in ("fakeram_256x128", "fakeregfile_64x64")]
    sources += [os.path.abspath(args.netlist)] + engine_view
    sources.append(write_wrapper(args.work, args.level, ports, design, chain_count))
    sources.append(os.path.join(ROOT, "tb/scan_shift_tb.sv"))
    longest = max(flops for flops, _ in expected.values())
    pattern = make_pattern(longest)
    window = longest + len(MARKER) + TAIL
    cycles = len(pattern)
    build_log = os.path.join(args.work, "build.log")
    # C++ at -O0 builds in half the time, and the shift itself takes a second.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "scan_shift_tb", f"-GCHAINS={chain_count}", f"-GCYCLES={cycles}",
               "--Mdir", os.path.join(args.work, "obj"), "-j", str(args.threads), "-CFLAGS", "-O0"] + sources
    with open(build_log, "w") as handle:
        status = run_with_limit(command, args.timeout, stdout=handle, stderr=subprocess.STDOUT)
    if status is None:
        fail(f"verilator did not end within {args.timeout} s")
    if status.returncode:
        fail(f"verilator stopped, see {build_log}")
    built = time.time()

    # SHIFT
    pattern_file = os.path.join(args.work, "pattern.txt")
    with open(pattern_file, "w") as handle:
        for bit in pattern:
            handle.write(bit * chain_count + "\n")
    run = run_with_limit([os.path.join(args.work, "obj", "Vscan_shift_tb"), f"+pattern={pattern_file}"],
                         args.timeout, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    if run is None:
        fail(f"the shift did not end within {args.timeout} s")
    open(os.path.join(args.work, "shift.log"), "w").write(run.stdout + run.stderr)
    lines = [line.split()[1] for line in run.stdout.splitlines() if line.startswith("OUT ")]
    if run.returncode or f"SHIFT DONE {cycles}" not in run.stdout or len(lines) != cycles:
        fail(f"the shift stopped after {len(lines)} of {cycles} cycles")

    # COMPARE
    failures = 0
    print(f"{'chain':>5} {'flops':>6} {'inverts':>7} {'measured':>8} {'inverts':>7}  result")
    for chain in sorted(expected):
        flops, inverted = expected[chain]
        seen = [line[chain_count - 1 - chain] for line in lines]
        matched, delay, measured_inverted = repeats(pattern, seen, flops, inverted, window), flops, inverted
        if matched < window:
            matched, delay, measured_inverted = measure(pattern, seen, window)
        intact = delay == flops and measured_inverted == inverted and matched == window
        failures += not intact
        shown = ("-", "-") if delay is None else (str(delay), "yes" if measured_inverted else "no")
        if intact:
            result = "pass"
        elif matched == window:
            wrong = [("length", delay != flops), ("inversion", measured_inverted != inverted)]
            result = "FAIL, " + " and ".join(word for word, differs in wrong if differs)
        else:
            result = f"FAIL, {matched} of {window} bits arrive"
        note = f", through {through[chain]}" if chain in through else ""
        print(f"{chain:>5} {flops:>6} {'yes' if inverted else 'no':>7} {shown[0]:>8} {shown[1]:>7}  {result}{note}")
    print(f"build {built - start:.0f} s, shift of {cycles} cycles {time.time() - built:.0f} s")
    if failures:
        fail(f"{failures} of {len(expected)} chains")
    print(f"SCAN SHIFT PASS: {len(expected)} chains")


if __name__ == "__main__":
    main()
