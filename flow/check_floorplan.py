#!/usr/bin/env python3
"""Hold a placed level to its floorplan targets, from the facts that floorplan_facts.tcl writes."""
import json
import pathlib
import sys

LAYER_LEVEL = {f"M{index}": index for index in range(1, 10)}
UTIL_TOLERANCE = 0.03            # placed utilisation may sit this far from the target
MIN_LOGIC_COLUMN = 5.0           # free width in front of a macro pin edge
SCAN_CHAINS = {"ldpc_engine": 2, "ldpc_top": 10}


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, passed, what):
        print(f"{'PASS' if passed else 'FAIL'}  {what}")
        self.failures += not passed


def overlaps(low, high, other_low, other_high):
    return low < other_high and other_low < high


def pin_edge(macro):
    """Which vertical edge of a macro carries its pins."""
    x0, _, x1, _ = macro["box"]
    return "west" if macro["pin_x_max"] - x0 < x1 - macro["pin_x_min"] else "east"


def free_width(macro, macros, core):
    """Width of the logic column that a macro's pin edge faces."""
    x0, y0, x1, y1 = macro["box"]
    edge = pin_edge(macro)
    limit = core[0] if edge == "west" else core[2]
    for other in macros:
        ox0, oy0, ox1, oy1 = other["box"]
        if other is macro or not overlaps(y0, y1, oy0, oy1):
            continue
        if edge == "west" and ox1 <= x0:
            limit = max(limit, ox1)
        if edge == "east" and ox0 >= x1:
            limit = min(limit, ox0)
    return x0 - limit if edge == "west" else limit - x1


def pin_side(pin, die):
    x0, y0, x1, y1 = pin["box"]
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    return min(distances, key=distances.get)


def free_m6_tracks(facts, low, high):
    keep_off = facts["m6_spacing"] + facts["m6_width"] / 2
    straps = facts["m6_straps"]
    free = 0
    for y in facts["m6_tracks"]:
        if low <= y <= high and not any(s[1] - keep_off < y < s[3] + keep_off for s in straps):
            free += 1
    return free


def check_outline(facts, check):
    die, outline = facts["die"], facts["settings"]["outline"]
    size = [die[2] - die[0], die[3] - die[1]]
    check.expect(all(abs(a - b) < 1e-3 for a, b in zip(size, outline)),
                 f"die {size[0]:.3f} x {size[1]:.3f} um, outline {outline[0]:.3f} x {outline[1]:.3f} um")


def check_engine(facts, check):
    settings = facts["settings"]
    die, core = facts["die"], facts["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = facts["macros"]
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in macros)
    util = (facts["cell_area"] + macro_area) / core_area
    check.expect(abs(util - settings["util"]) <= UTIL_TOLERANCE,
                 f"utilisation {100 * util:.1f}% ((cells + macros) / core), target {100 * settings['util']:.0f}%")

    for macro in macros:
        width = free_width(macro, macros, core)
        check.expect(width >= MIN_LOGIC_COLUMN,
                     f"{macro['name']} ({macro['orient']}) pins face {pin_edge(macro)} onto {width:.1f} um of logic")
    check.expect(facts["row_to_macro"] >= settings["halo"] - 1e-6,
                 f"rows keep {facts['row_to_macro']:.3f} um from macros, keep-out {settings['halo']} um")

    check.expect(len(facts["band"]) == 1, f"one M6 band obstruction ({len(facts['band'])} found)")
    if facts["band"]:
        _, band_low, _, band_high = facts["band"][0]
        check.expect(abs(band_high - die[3]) < 1e-3, "band lies on the north edge")
        total = len(facts["m6_tracks"])
        free = free_m6_tracks(facts, band_low, band_high)
        check.expect(free >= settings["band_share"] * total,
                     f"{free} free M6 tracks in the {band_high - band_low:.2f} um band, "
                     f"{100 * free / total:.1f}% of {total}")
        straps_in_band = [s for s in facts["m6_straps"] if overlaps(s[1], s[3], band_low, band_high)]
        check.expect(len(straps_in_band) > 0, f"{len(straps_in_band)} M6 straps cross the band")
        misplaced = {}
        for pin in facts["pins"]:
            name = pin["name"]
            side = pin_side(pin, die)
            inside = band_low <= pin["box"][1] and pin["box"][3] <= band_high
            if name.startswith("disp_"):
                want, ok = "west edge in the band", side == "west" and inside
            elif name.startswith("ret_"):
                want, ok = "east edge in the band", side == "east" and inside
            else:
                want, ok = "north edge", side == "north"
            if not ok:
                misplaced.setdefault(want, []).append(f"{name} ({side}{'' if inside else ', outside the band'})")
        for want, names in misplaced.items():
            check.expect(False, f"{len(names)} pins off the {want}: {', '.join(names[:4])}")
        check.expect(not misplaced, f"{len(facts['pins'])} pins checked for side and band")

    check.expect(facts["signal_top_layer"] == "M6", f"engine signals end on {facts['signal_top_layer']}")
    check.expect(facts["supply_top_level"] <= LAYER_LEVEL["M6"],
                 f"engine supply ends on M{facts['supply_top_level']}")


def check_top(facts, check):
    settings = facts["settings"]
    engines = sorted((m for m in facts["macros"] if m["master"] == "ldpc_engine"), key=lambda m: m["box"][0])
    check.expect(len(engines) == 8, f"{len(engines)} engines placed")
    die = facts["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check.expect(abs(width / height - 2.0) < 0.05, f"die {width:.1f} x {height:.1f} um, aspect {width / height:.2f}")
    columns = sorted({round(m["box"][0], 3): m for m in engines}.values(), key=lambda m: m["box"][0])
    for west, east in zip(columns, columns[1:]):
        gap = east["box"][0] - west["box"][2]
        check.expect(0 < gap <= settings["max_channel"],
                     f"channel {gap:.2f} um between {west['name']} and {east['name']}")
    check.expect(facts["signal_top_layer"] == "M7", f"top signals end on {facts['signal_top_layer']}")
    check.expect(facts["supply_top_level"] == LAYER_LEVEL["M9"], f"top supply ends on M{facts['supply_top_level']}")


def check_scan(facts, report, check):
    """Chains from the stitch report: their number, balance and ends."""
    if not report.exists():
        check.expect(False, f"no scan chain report at {report}")
        return
    chains = {}
    for line in report.read_text().splitlines():
        chain, polarity, name = line.split()
        if polarity not in ("true", "inverted"):
            check.expect(False, f"chain {chain}: unknown polarity {polarity}")
        chains.setdefault(int(chain), []).append(name)
    lengths = [len(flops) for flops in chains.values()]
    check.expect(len(chains) <= SCAN_CHAINS[facts["level"]] and chains,
                 f"{len(chains)} scan chains of at most {SCAN_CHAINS[facts['level']]}, {sum(lengths)} flops")
    names = [name for flops in chains.values() for name in flops]
    check.expect(len(names) == len(set(names)), "no flop on two chains")
    if facts["level"] == "ldpc_engine":
        check.expect(max(lengths) - min(lengths) <= 1, f"engine chains balanced, lengths {sorted(lengths)}")

    # A chain must not end on the first stage of a synchronizer, whose output feeds only its second stage.
    ends = [flops[-1] for flops in chains.values()]
    check.expect(not any("first_stage" in end for end in ends), "no chain ends on a synchronizer's first stage")


def main():
    facts_path = pathlib.Path(sys.argv[1])
    facts = json.load(open(facts_path))
    check = Checker()
    check_outline(facts, check)
    (check_top if facts["level"] == "ldpc_top" else check_engine)(facts, check)
    check_scan(facts, facts_path.parent / "scan_chains.txt", check)
    print(f"{facts['level']}: {check.failures} floorplan failures in {facts['odb']}")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
