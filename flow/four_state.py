#!/usr/bin/env python3
"""Run the top's placed netlist through reset in Icarus and check its control outputs for X and Z."""
import argparse
import os
import re
import subprocess
import sys
import time

from scan_shift import run_with_limit

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
VT_SUFFIXES = ["R", "L", "SL"]


def fail(message):
    print(f"FOUR STATE FAIL: {message}")
    sys.exit(1)


def write_cell_models(path):
    """Copy the kit's RVT models under every threshold voltage's name, with each primitive once."""
    primitives = {}
    modules = []
    for name in CELL_FILES:
        source = os.path.join(CELL_DIR, name)
        if not os.path.exists(source):
            fail(f"missing cell models {source}")
        text = open(source).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        modules += re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S)
    if not modules:
        fail(f"no cell models in {CELL_DIR}")

    # The timing checks and the gates that feed them are left out, which takes
    # a quarter off the build and the run. The delayed copies of the inputs
    # that the checks drove are tied to the inputs.
    # Flop outputs get 10 ps, so that a flop behind a clock gate, whose clock
    # edge arrives a few delta cycles late, still takes the old data.
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        handle.write("\n\n".join(primitives.values()) + "\n\n")
        for module in modules:
            inputs = re.findall(r"\w+", " ".join(re.findall(r"^\s*input\s+([^;]*);", module, re.M)))
            ties = "".join(f"\tassign delayed_{name} = {name};\n" for name in inputs if f"delayed_{name}" in module)
            module = re.sub(r"\t// Timing\n.*?endspecify\n", lambda _: ties, module, flags=re.S)
            if re.match(r"module\s+(SDFH|DFF)", module):
                module = re.sub(r"^(\s*)buf\s*\((QN?),", r"\1buf #(0.01) (\2,", module, flags=re.M)
            for suffix in VT_SUFFIXES:
                handle.write("`celldefine\n" + module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}", 1)
                             + "\n`endcelldefine\n\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="placed netlist of ldpc_top")
    parser.add_argument("--engine-netlist", required=True, help="placed netlist of ldpc_engine")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.work, exist_ok=True)
    for path in (args.netlist, args.engine_netlist):
        if not os.path.exists(path):
            fail(f"no netlist {path}")

    # BUILD
    cells = os.path.join(args.work, "cells.v")
    write_cell_models(cells)
    sources = [cells, args.netlist, args.engine_netlist]
    sources += [os.path.join(ROOT, "tb/models", name + ".sv") for name in ("fakeram_256x128", "fakeregfile_64x64")]
    sources.append(os.path.join(ROOT, "tb/four_state_tb.sv"))
    program = os.path.join(args.work, "four_state.vvp")
    build_log = os.path.join(args.work, "build.log")
    with open(build_log, "w") as handle:
        status = run_with_limit(["iverilog", "-g2012", "-s", "four_state_tb", "-o", program] + sources,
                                args.timeout, stdout=handle, stderr=subprocess.STDOUT)
    if status is None:
        fail(f"iverilog did not end within {args.timeout} s")
    if status.returncode:
        fail(f"iverilog stopped, see {build_log}")
    built = time.time()

    # RUN
    run_log = os.path.join(args.work, "run.log")
    run = run_with_limit(["vvp", "-n", program], args.timeout, stdout=subprocess.PIPE, stderr=subprocess.PIPE,
                         text=True)
    if run is None:
        fail(f"the run did not end within {args.timeout} s")
    open(run_log, "w").write(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith("FOUR STATE")]
    for line in lines:
        print(line)
    print(f"build {built - start:.0f} s, run {time.time() - built:.0f} s")
    if run.returncode or not lines or lines[-1] != "FOUR STATE PASS":
        fail(f"see {run_log}")


if __name__ == "__main__":
    main()
