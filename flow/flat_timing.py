#!/usr/bin/env python3
"""Collect the flat timing figures of every mode and corner into one summary."""
import argparse
import math
import os
import re
import sys

RUNS = [("func", "ss", "setup"), ("func", "ff", "hold"), ("shift", "ss", "setup"), ("shift", "ff", "hold")]
GROUPS = ["", "crossing_", "inside_"]
LINE = re.compile(r"^(\w+) (\S+)$")


def expected(check, parasitics):
    names = {"parasitics": "word", "runtime_s": "count"}
    if parasitics:
        names["unannotated_unloaded_drivers"] = "count"
    for group in GROUPS:
        names[f"{group}{check}_endpoints"] = "count"
        names[f"{group}{check}_wns_ps"] = "ps"
        names[f"{group}{check}_tns_ps"] = "ps"
        names[f"{group}{check}_violating_endpoints"] = "count"
    return names


def read_figures(path, check):
    figures = {}
    problems = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return {}, [f"{path}: {error.strerror}"]
    # Without parasitics there is no annotation to count.
    kinds = expected(check, "parasitics absent" not in lines)
    for number, line in enumerate(lines, 1):
        match = LINE.match(line)
        if not match or match.group(1) not in kinds or match.group(1) in figures:
            problems.append(f"{path}:{number}: unparsed line '{line}'")
            continue
        name, value = match.groups()
        kind = kinds[name]
        if kind == "word" and value not in ("read", "absent"):
            problems.append(f"{path}:{number}: parasitics must be read or absent, not '{value}'")
        elif kind == "count" and not value.isdigit():
            problems.append(f"{path}:{number}: {name} is not a count: '{value}'")
        elif kind == "ps":
            try:
                number_value = float(value)
            except ValueError:
                number_value = math.nan
            # OpenSTA gives 1e30 s where no path is timed.
            if not math.isfinite(number_value) or abs(number_value) > 1e15:
                problems.append(f"{path}:{number}: {name} is no finite slack: '{value}'")
        figures[name] = value
    for name in kinds:
        if name not in figures:
            problems.append(f"{path}: no {name}")
    return figures, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="the flat timing folder, with one subfolder a mode and corner")
    arguments = parser.parse_args()

    summary_path = f"{arguments.out}/summary.txt"
    if os.path.exists(summary_path):
        os.remove(summary_path)
    summary = []
    problems = []
    absent = False
    for mode, corner, check in RUNS:
        figures, found = read_figures(f"{arguments.out}/{mode}_{corner}/figures.txt", check)
        problems += found
        for name, value in figures.items():
            summary.append(f"{mode} {corner.upper()} {name} {value}")
        absent |= figures.get("parasitics") == "absent"

    if problems:
        print("\n".join(problems), file=sys.stderr)
        return 1
    if absent:
        summary.insert(0, "note: timed without parasitics (NO_SPEF=1), so wires count as zero")
    with open(summary_path, "w") as file:
        file.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
