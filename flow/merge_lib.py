#!/usr/bin/env python3
"""Merge the approved combinational cells of several Liberty files into one library for ABC."""
import argparse
import bisect
import gzip
import re


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def split_cells(text):
    """Return the library header and a list of (name, cell group text)."""
    starts = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M))
    header = text[:starts[0].start()] if starts else text
    braces = [(match.start(), match.group()) for match in re.finditer(r"[{}]", text)]
    positions = [position for position, _ in braces]
    cells = []
    for match in starts:
        depth = 0
        index = bisect.bisect_left(positions, match.end() - 1)
        for position, brace in braces[index:]:
            depth += 1 if brace == "{" else -1
            if depth == 0:
                cells.append((match.group(1), text[match.start():position + 1]))
                break
    return header, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dont-use", required=True, help="file with one barred cell a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    barred = set(open(args.dont_use).read().split())
    header = None
    kept = []
    for path in args.libs:
        text = read_text(path)
        lib_header, cells = split_cells(text)
        header = header or lib_header
        for name, body in cells:
            if name in barred or "ff (" in body or "latch (" in body or "statetable" in body:
                continue
            kept.append(body)
    with open(args.out, "w") as out:
        out.write(header)
        out.write("\n".join(kept))
        out.write("\n}\n")
    print(f"{len(kept)} cells in {args.out}")


if __name__ == "__main__":
    main()
