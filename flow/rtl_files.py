#!/usr/bin/env python3
"""Print the RTL file list of a level, from its design JSON when it has one."""
import glob
import json
import os
import sys

level = sys.argv[1]
design = "design.json" if level == "ldpc_top" else f"designs/{level}.json"
if os.path.exists(design):
    files = json.load(open(design))["files"]
else:
    files = sorted(glob.glob("rtl/*.sv"), key=lambda path: (not path.endswith("_pkg.sv"), path))
print(" ".join(files))
