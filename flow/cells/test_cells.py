#!/usr/bin/env python3
import os
import re
import shutil
import struct
import subprocess
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
WORK = os.path.join(ROOT, "build", "cells", "selftest")
KIT_LISTS = os.path.join(WORK, "kit")
NETLIST = os.path.join(ROOT, "tests", "cases", "cells", "clock_tree.v")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")

sys.path.insert(0, HERE)
import approved_cells  # noqa: E402


def run(script, *arguments):
    return subprocess.run([sys.executable, os.path.join(HERE, script), *arguments],
                          capture_output=True, text=True, timeout=3600)


def read_names(folder, name):
    with open(os.path.join(folder, name)) as handle:
        return {line.strip() for line in handle if line.strip()}


def read_table(folder):
    with open(os.path.join(folder, "cell_table.tsv")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        return {row[0]: dict(zip(header, row)) for row in (line.rstrip("\n").split("\t") for line in handle)}


def liberty(cells):
    """A minimal Liberty library; cells is a list of (name, body)."""
    text = "library (selftest) {\n"
    for name, body in cells:
        text += f"  cell ({name}) {{\n{body}  }}\n"
    return text + "}\n"


def combinational(inputs, function):
    body = "".join(f"    pin ({pin}) {{\n      direction : input;\n    }}\n" for pin in inputs)
    return body + f"    pin (Y) {{\n      direction : output;\n      function : \"{function}\";\n    }}\n"


FLOP = """    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    ff (IQ,IQN) {
      clocked_on : "CLK";
      next_state : "D";
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
"""


def gds_with(names):
    """Only the structure-name records that approved_cells.py reads."""
    data = b""
    for name in names:
        raw = name.encode("ascii")
        raw += b"\0" * (len(raw) % 2)
        data += struct.pack(">HH", len(raw) + 4, 0x0606) + raw
    return data


class KitLists(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        shutil.rmtree(WORK, ignore_errors=True)
        result = run("approved_cells.py", "--out", KIT_LISTS)
        if result.returncode != 0:
            raise RuntimeError(result.stdout + result.stderr)
        cls.approved = read_names(KIT_LISTS, "approved_cells.txt")
        cls.excluded = read_names(KIT_LISTS, "dont_use.txt")
        cls.clock = read_names(KIT_LISTS, "clock_cells.txt")
        cls.table = read_table(KIT_LISTS)

    def test_lists_partition_the_kit(self):
        self.assertFalse(self.approved & self.excluded)
        self.assertEqual(self.approved | self.excluded, set(self.table))
        self.assertLessEqual(self.clock, self.approved)

    def test_three_high_stacks_excluded(self):
        for vt in ("L", "R", "SL"):
            row = self.table[f"O2A1O1Ixp5_ASAP7_75t_{vt}"]
            self.assertEqual((row["nmos"], row["pmos"]), ("2", "3"))
            self.assertEqual(row["reasons"], "stack")
        self.assertEqual(self.table["A2O1A1O1Ixp25_ASAP7_75t_R"]["pmos"], "3")
        self.assertIn("AO211x2_ASAP7_75t_R", self.excluded)
        self.assertIn("OA31x2_ASAP7_75t_R", self.excluded)
        self.assertIn("AOI22xp5_ASAP7_75t_R", self.approved)
        self.assertIn("OAI21xp5_ASAP7_75t_R", self.approved)

    def test_slvt_sequential_excluded(self):
        self.assertIn("DFFHQNx1_ASAP7_75t_SL", self.excluded)
        self.assertIn("ICGx1_ASAP7_75t_SL", self.excluded)
        self.assertIn("CKINVDCx10_ASAP7_75t_SL", self.excluded)
        self.assertIn("DFFHQNx1_ASAP7_75t_R", self.approved)
        self.assertIn("INVx2_ASAP7_75t_SL", self.approved)

    def test_other_rules(self):
        for name in ("FAx1_ASAP7_75t_R", "HAxp5_ASAP7_75t_L", "MAJx2_ASAP7_75t_R", "INVxp33_ASAP7_75t_R",
                     "BUFx2_ASAP7_75t_SRAM"):
            self.assertIn(name, self.excluded)

    def test_clock_list_has_no_slvt(self):
        self.assertFalse([n for n in self.clock if n.endswith("_SL")])
        self.assertIn("BUFx4_ASAP7_75t_R", self.clock)
        self.assertIn("ICGx1_ASAP7_75t_L", self.clock)
        self.assertNotIn("BUFx4_ASAP7_75t_SL", self.clock)
        self.assertNotIn("HB1xp67_ASAP7_75t_R", self.clock)


class Rules(unittest.TestCase):
    """Small libraries that only the function can tell apart from the kit's names."""

    def library(self, folder, cells):
        kit = os.path.join(WORK, folder)
        shutil.rmtree(kit, ignore_errors=True)
        os.makedirs(kit)
        for suffix, vt in approved_cells.VT_BY_SUFFIX.items():
            members = [c for c in cells if c[0].endswith("_ASAP7_75t_" + suffix)]
            if members:
                with open(os.path.join(kit, f"asap7sc7p5t_SELFTEST_{vt}_TT_nldm_0.lib"), "w") as handle:
                    handle.write(liberty(members))
        with open(os.path.join(kit, "cells.gds"), "wb") as handle:
            handle.write(gds_with(name for name, _ in cells))
        out = os.path.join(kit, "out")
        result = run("approved_cells.py", "--kit", kit, "--gds", kit, "--lef", os.path.join(PLATFORM, "lef"),
                     "--out", out)
        return result, out

    def test_stack_follows_function_not_name(self):
        o2a1o1i = "(!A1 * !A2 * !C) + (!B * !C)"
        aoi22 = "(!A1 * !B1) + (!A1 * !B2) + (!A2 * !B1) + (!A2 * !B2)"
        result, out = self.library("by_function", [
            ("PLAINx1_ASAP7_75t_R", combinational(["A1", "A2", "B", "C"], o2a1o1i)),
            ("O2A1O1Ix1_ASAP7_75t_R", combinational(["A1", "A2", "B1", "B2"], aoi22)),
            ("BUFx2_ASAP7_75t_R", combinational(["A"], "A")),
        ])
        self.assertEqual(result.returncode, 0, result.stderr)
        table = read_table(out)
        self.assertEqual(table["PLAINx1_ASAP7_75t_R"]["reasons"], "stack")
        self.assertEqual(table["O2A1O1Ix1_ASAP7_75t_R"]["verdict"], "approved")

    def test_slvt_flop_excluded(self):
        result, out = self.library("slvt_flop", [
            ("SAMPLEx1_ASAP7_75t_SL", FLOP),
            ("SAMPLEx1_ASAP7_75t_R", FLOP),
            ("BUFx2_ASAP7_75t_SL", combinational(["A"], "A")),
            ("BUFx2_ASAP7_75t_R", combinational(["A"], "A")),
        ])
        self.assertEqual(result.returncode, 0, result.stderr)
        table = read_table(out)
        self.assertEqual(table["SAMPLEx1_ASAP7_75t_SL"]["reasons"], "slvt_sequential")
        self.assertEqual(table["SAMPLEx1_ASAP7_75t_R"]["verdict"], "approved")
        self.assertEqual(table["BUFx2_ASAP7_75t_SL"]["verdict"], "approved")

    def test_unknown_function_stops_the_script(self):
        for function in ("(A * !B)", "A ? B : C", "(A * B) + (A * C) + (B * C) + (D ^ A)"):
            result, out = self.library("unknown", [("ODDx1_ASAP7_75t_R", combinational(["A", "B", "C", "D"], function))])
            self.assertNotEqual(result.returncode, 0, function)
            self.assertIn("ODDx1_ASAP7_75t_R", result.stderr)
            self.assertFalse(os.path.exists(os.path.join(out, "approved_cells.txt")))

    def test_missing_kit_stops_the_script(self):
        result = run("approved_cells.py", "--kit", os.path.join(WORK, "no_such_kit"), "--out", os.path.join(WORK, "none"))
        self.assertNotEqual(result.returncode, 0)

    def test_depths_of_kit_functions(self):
        cases = {
            "(!A1 * !B) + (!A2 * !B) + (!C)": (3, 2),            # A2O1A1I
            "(!A1 * !B * !C) + (!A2 * !B * !C)": (2, 3),         # AOI211
            "(A1 * A2 * A3) + (B)": (3, 2),                      # AO31
            "(A1 * B) + (A2 * B)": (2, 2),                       # OA21
        }
        for function, depths in cases.items():
            inputs = sorted(set(re.findall(r"[A-Z]\d?", function)))
            result = approved_cells.analyse_output(function, inputs)
            self.assertEqual((result["nmos"], result["pmos"]), depths, function)


class Report(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        if not os.path.isfile(os.path.join(KIT_LISTS, "approved_cells.txt")):
            result = run("approved_cells.py", "--out", KIT_LISTS)
            if result.returncode != 0:
                raise RuntimeError(result.stdout + result.stderr)
        cls.folder = os.path.join(WORK, "report")
        os.makedirs(cls.folder, exist_ok=True)
        with open(NETLIST) as handle:
            cls.netlist = handle.read()

    def variant(self, name, *swaps):
        text = self.netlist
        for old, new in swaps:
            self.assertIn(old, text)
            text = text.replace(old, new)
        path = os.path.join(self.folder, name + ".v")
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def database(self, netlist):
        path = netlist[:-2] + ".odb"
        script = netlist[:-2] + ".tcl"
        with open(script, "w") as handle:
            handle.write(f"read_lef {PLATFORM}/lef/asap7_tech_1x_201209.lef\n")
            for vt in ("L", "R", "SL"):
                handle.write(f"read_lef {PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef\n")
            handle.write(f"read_verilog {netlist}\nlink_design clock_tree\nwrite_db {path}\n")
        result = subprocess.run(["openroad", "-exit", "-no_splash", script], capture_output=True, text=True,
                                timeout=600)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        return path

    def report(self, design):
        arguments = [design, "--lists", KIT_LISTS]
        if design.endswith(".v"):
            arguments += ["--top", "clock_tree"]
        return run("cell_report.py", *arguments)

    def test_clean_netlist_passes(self):
        result = self.report(NETLIST)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("CELL REPORT PASS", result.stdout)

    def test_slvt_clock_buffer_fails(self):
        netlist = self.variant("slvt_clock_buffer", ("BUFx4_ASAP7_75t_R u_clock_buffer", "BUFx4_ASAP7_75t_SL u_clock_buffer"))
        for design in (netlist, self.database(netlist)):
            result = self.report(design)
            self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
            self.assertIn("clock_drivers_not_listed 1", result.stdout)
            self.assertIn("unapproved_instances 0", result.stdout)

    def test_unapproved_cell_fails(self):
        netlist = self.variant("unapproved", ("NAND2xp5_ASAP7_75t_R", "NAND2xp33_ASAP7_75t_R"))
        result = self.report(self.database(netlist))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("unapproved_instances 1", result.stdout)
        self.assertIn("clock_drivers_not_listed 0", result.stdout)

    def test_slvt_share_fails(self):
        netlist = self.variant("slvt_share", ("INVx2_ASAP7_75t_R", "INVx2_ASAP7_75t_SL"),
                               ("NAND2xp5_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_SL"),
                               ("INVx1_ASAP7_75t_R", "INVx1_ASAP7_75t_SL"))
        result = self.report(netlist)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("SLVT share over the limit", result.stdout)
        self.assertIn("unapproved_instances 0", result.stdout)

    def test_missing_design_fails(self):
        result = self.report(os.path.join(self.folder, "no_such.odb"))
        self.assertNotEqual(result.returncode, 0)


if __name__ == "__main__":
    unittest.main(verbosity=2)
