#!/usr/bin/env python3
import argparse
import itertools
import json
import random
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
TABLES_PATH = ROOT / "model" / "code_tables.json"
PACKAGE_PATH = ROOT / "rtl" / "ldpc_code_pkg.sv"
PLAN_PATH = ROOT / "doc" / "plan.rst"
TABLE_BEGIN = ".. base matrix, written by model/construct_code.py from model/code_tables.json\n"
TABLE_END = ".. end of base matrix\n"

SEED = 9600

# CODE SIZE
Z = 96
LAYERS = 12
COLUMNS = 100
DATA_COLUMNS = 88
CIRCULANTS = 25
COLUMN_WEIGHT = 3

# ENGINE TIMING
PASS_START_INTERVAL = 25
LAYER_GAP = 33
WRITE_BACK_END = 57
POSTERIOR_BANKS = 4
CHECK_BANKS = 8
SRAM_WORDS = 256
SRAM_BITS = 128
POSTERIOR_BITS = 8
MESSAGE_BITS = 6
UNLOAD_LIMIT = 200
ITERATION_CYCLE_LIMIT = 2200
ROW_UNIT_OPTIONS = (16, 12)


class FailedCheck(Exception):
    pass


class Stream:
    """Draws only through random.random(), whose sequence Python keeps stable across versions."""

    def __init__(self, seed):
        self.source = random.Random(seed)

    def below(self, limit):
        return int(self.source.random() * limit)

    def pick(self, items):
        return items[self.below(len(items))]


# GF(2) RANK
def gf2_rank(matrix):
    rows, cols = matrix.shape
    words = (cols + 63) // 64
    padded = np.zeros((rows, words * 64), dtype=np.uint8)
    padded[:, :cols] = matrix
    packed = np.packbits(padded, axis=1, bitorder="little").view(np.uint64).copy()
    rank = 0
    for col in range(cols):
        word, bit = divmod(col, 64)
        column_bits = (packed[rank:, word] >> np.uint64(bit)) & np.uint64(1)
        hits = np.nonzero(column_bits)[0]
        if hits.size == 0:
            continue
        pivot = rank + hits[0]
        if pivot != rank:
            packed[[rank, pivot]] = packed[[pivot, rank]]
        below = rank + 1 + np.nonzero((packed[rank + 1:, word] >> np.uint64(bit)) & np.uint64(1))[0]
        packed[below] ^= packed[rank]
        rank += 1
        if rank == rows:
            break
    return rank


# BASE MATRIX SUPPORT
def build_support(stream):
    """Return the three layers of every block column."""
    support = {}
    pair_load = defaultdict(int)

    # The parity block is the base circulant 1 + x + x^3, whose determinant over GF(2) is 1.
    for c in range(LAYERS):
        rows = tuple(sorted(((c + 0) % LAYERS, (c + 1) % LAYERS, (c + 3) % LAYERS)))
        support[DATA_COLUMNS + c] = rows
        for pair in itertools.combinations(rows, 2):
            pair_load[pair] += 1

    # Data columns, balancing layer weight first and then layer-pair overlap
    capacity = [CIRCULANTS - COLUMN_WEIGHT] * LAYERS
    used = set(support.values())
    for j in range(DATA_COLUMNS):
        best = None
        for rows in itertools.combinations(range(LAYERS), COLUMN_WEIGHT):
            if rows in used or min(capacity[r] for r in rows) == 0:
                continue
            pairs = list(itertools.combinations(rows, 2))
            score = (
                -sum(capacity[r] for r in rows),
                max(pair_load[p] for p in pairs),
                sum(pair_load[p] for p in pairs),
                stream.source.random(),
            )
            if best is None or score < best[0]:
                best = (score, rows)
        if best is None:
            raise FailedCheck(f"support construction ran out of layers at column {j}")
        rows = best[1]
        support[j] = rows
        used.add(rows)
        for r in rows:
            capacity[r] -= 1
        for pair in itertools.combinations(rows, 2):
            pair_load[pair] += 1
    return support


# SHIFT CONSTRAINTS
def parity_targets(stream):
    """Per layer and position, the wanted (bank offset + shift) mod 2.

    At R = 16 a read of pass g+1 meets a write-back of pass g in one cycle when the
    positions sum to 32, and a read of pass g+2 meets it when they sum to 7. Equal
    parities for the first kind and unequal for the second put the two accesses in
    banks of different parity. At R = 12 the bank is (g + shift + offset) mod 4, and the
    same parities keep both kinds apart as long as the two offset tables agree mod 2.
    """
    targets = []
    for _ in range(LAYERS):
        u = [0] * CIRCULANTS
        for k in range(8, 17):
            u[k] = u[32 - k] = stream.below(2)
        for k in range(4):
            u[k] = stream.below(2)
            u[7 - k] = 1 - u[k]
        targets.append(u)
    return targets


def assign_shifts(stream, support, order, offsets, targets):
    position = {}
    for layer in range(LAYERS):
        for k, j in enumerate(order[layer]):
            position[(layer, j)] = k

    wanted_parity = {}
    for (layer, j), k in position.items():
        wanted_parity[(layer, j)] = (targets[layer][k] - offsets[j]) % 2

    for _ in range(200):
        shifts = {}
        differences = defaultdict(set)
        column_order = list(range(DATA_COLUMNS, COLUMNS)) + list(range(DATA_COLUMNS))
        for j in column_order:
            rows = support[j]
            for _ in range(10000):
                trial = {r: 2 * stream.below(Z // 2) + wanted_parity[(r, j)] for r in rows}
                pairs = list(itertools.combinations(rows, 2))
                deltas = [(trial[a] - trial[b]) % Z for a, b in pairs]
                if all(d not in differences[p] for p, d in zip(pairs, deltas)):
                    break
            else:
                raise FailedCheck(f"no shift set without 4-cycles for column {j}")
            for p, d in zip(pairs, deltas):
                differences[p].add(d)
            for r in rows:
                shifts[(r, j)] = trial[r]

            # Retry the parity shifts until the parity part is invertible.
            if j == COLUMNS - 1:
                if gf2_rank(parity_matrix(shifts)) != LAYERS * Z:
                    break
        else:
            return shifts
    raise FailedCheck("no invertible parity part found")


def parity_matrix(shifts):
    matrix = np.zeros((LAYERS * Z, LAYERS * Z), dtype=np.uint8)
    t = np.arange(Z)
    for (layer, j), s in shifts.items():
        if j >= DATA_COLUMNS:
            matrix[layer * Z + t, (j - DATA_COLUMNS) * Z + (t + s) % Z] = 1
    return matrix


# CONSTRUCTION
def construct():
    stream = Stream(SEED)

    # The greedy support can leave the last column only a triple already in use, so retry.
    for _ in range(100):
        try:
            support = build_support(stream)
            break
        except FailedCheck:
            continue
    else:
        raise FailedCheck("no base matrix support found")
    order = [sorted(j for j in range(COLUMNS) if layer in support[j]) for layer in range(LAYERS)]

    # Unload at R = 16 needs columns 2m and 2m+1 two banks apart.
    offsets_r16 = [0] * COLUMNS
    for m in range(DATA_COLUMNS // 2):
        offsets_r16[2 * m] = stream.below(POSTERIOR_BANKS)
        offsets_r16[2 * m + 1] = (offsets_r16[2 * m] + 2) % POSTERIOR_BANKS
    for j in range(DATA_COLUMNS, COLUMNS):
        offsets_r16[j] = stream.below(POSTERIOR_BANKS)
    offsets_r12 = list(offsets_r16)

    targets = parity_targets(stream)
    shifts = assign_shifts(stream, support, order, offsets_r16, targets)
    return {
        "circulant_column": order,
        "circulant_shift": [[shifts[(layer, j)] for j in order[layer]] for layer in range(LAYERS)],
        "bank_offset_r16": offsets_r16,
        "bank_offset_r12": offsets_r12,
    }


# CHECKS
def check_structure(tables):
    columns = tables["circulant_column"]
    shifts = tables["circulant_shift"]
    if len(columns) != LAYERS or len(shifts) != LAYERS:
        raise FailedCheck("table does not have 12 layers")
    weight = [0] * COLUMNS
    for layer in range(LAYERS):
        if len(columns[layer]) != CIRCULANTS or len(shifts[layer]) != CIRCULANTS:
            raise FailedCheck(f"layer {layer} does not have {CIRCULANTS} circulants")
        if len(set(columns[layer])) != CIRCULANTS:
            raise FailedCheck(f"layer {layer} uses a block column twice")
        for j, s in zip(columns[layer], shifts[layer]):
            if not 0 <= j < COLUMNS or not 0 <= s < Z:
                raise FailedCheck(f"layer {layer} has column {j} shift {s} out of range")
            weight[j] += 1
    if any(w != COLUMN_WEIGHT for w in weight):
        raise FailedCheck(f"block column weights are not all 3: {weight}")
    for name in ("bank_offset_r16", "bank_offset_r12"):
        if len(tables[name]) != COLUMNS or not all(0 <= c < POSTERIOR_BANKS for c in tables[name]):
            raise FailedCheck(f"{name} is not 100 entries of 0..3")


def expanded_rows(tables):
    """Codeword bit indices per check row, rows numbered layer * 96 + t."""
    t = np.arange(Z)
    rows = np.zeros((LAYERS * Z, CIRCULANTS), dtype=np.int64)
    for layer in range(LAYERS):
        for k, (j, s) in enumerate(zip(tables["circulant_column"][layer], tables["circulant_shift"][layer])):
            rows[layer * Z + t, k] = Z * j + (t + s) % Z
    return rows


def check_four_cycles(tables):
    rows = expanded_rows(tables)
    checks_of_bit = defaultdict(list)
    for row, bits in enumerate(rows):
        for bit in bits:
            checks_of_bit[int(bit)].append(row)
    seen = {}
    for bit, checks in checks_of_bit.items():
        if len(checks) != COLUMN_WEIGHT:
            raise FailedCheck(f"bit {bit} is in {len(checks)} checks")
        for pair in itertools.combinations(sorted(checks), 2):
            if pair in seen:
                raise FailedCheck(f"4-cycle: rows {pair} share bits {seen[pair]} and {bit}")
            seen[pair] = bit


def check_parity_invertible(tables):
    rows = expanded_rows(tables)
    matrix = np.zeros((LAYERS * Z, LAYERS * Z), dtype=np.uint8)
    for row, bits in enumerate(rows):
        parity_bits = bits[bits >= DATA_COLUMNS * Z] - DATA_COLUMNS * Z
        matrix[row, parity_bits] = 1
    rank = gf2_rank(matrix)
    if rank != LAYERS * Z:
        raise FailedCheck(f"parity part has rank {rank}, not {LAYERS * Z}")


def check_lane_mapping(rows_units):
    depth = Z // rows_units
    for s in range(Z):
        shift_lanes, shift_words = divmod(s, depth)
        for g in range(depth):
            word = (g + shift_words) % depth
            wrap = 1 if g + shift_words >= depth else 0
            for q in range(rows_units):
                lane = (q + shift_lanes + wrap) % rows_units
                if depth * lane + word != (depth * q + g + s) % Z:
                    raise FailedCheck(f"R = {rows_units}: lane mapping wrong for shift {s} group {g} unit {q}")


def bank_table(tables, rows_units):
    return tables["bank_offset_r16" if rows_units == 16 else "bank_offset_r12"]


def posterior_location(offsets, j, word):
    return (word + offsets[j]) % POSTERIOR_BANKS, 2 * j + (1 if word >= 4 else 0)


def check_posterior_store(tables, rows_units):
    depth = Z // rows_units
    offsets = bank_table(tables, rows_units)
    if rows_units * POSTERIOR_BITS > SRAM_BITS:
        raise FailedCheck(f"R = {rows_units}: posterior word wider than the SRAM")
    places = {}
    for j in range(COLUMNS):
        for word in range(depth):
            place = posterior_location(offsets, j, word)
            if place[1] >= SRAM_WORDS:
                raise FailedCheck(f"R = {rows_units}: posterior address {place[1]} out of range")
            if place in places:
                raise FailedCheck(f"R = {rows_units}: column {j} word {word} overwrites {places[place]}")
            places[place] = (j, word)
    return max(address for _, address in places) + 1


def simulate_schedule(tables, rows_units):
    """Replay two iterations of posterior accesses, cycle by cycle."""
    depth = Z // rows_units
    offsets = bank_table(tables, rows_units)
    layer_cycles = PASS_START_INTERVAL * depth + LAYER_GAP
    by_cycle = defaultdict(list)
    by_word = defaultdict(list)
    for iteration in range(2):
        for layer in range(LAYERS):
            layer_start = (iteration * LAYERS + layer) * layer_cycles
            for g in range(depth):
                pass_start = layer_start + PASS_START_INTERVAL * g
                for k in range(CIRCULANTS):
                    j = tables["circulant_column"][layer][k]
                    s = tables["circulant_shift"][layer][k]
                    word = (g + s % depth) % depth
                    bank, _ = posterior_location(offsets, j, word)
                    tag = (layer, g, k)
                    read_cycle = pass_start + k
                    write_cycle = pass_start + WRITE_BACK_END - k
                    by_cycle[read_cycle].append(("read", bank, tag))
                    by_cycle[write_cycle].append(("write", bank, tag))
                    by_word[(j, word)].append((read_cycle, "read", tag))
                    by_word[(j, word)].append((write_cycle, "write", tag))

    failures = []
    for cycle in sorted(by_cycle):
        banks = defaultdict(list)
        for kind, bank, tag in by_cycle[cycle]:
            banks[bank].append((kind, tag))
        for bank, accesses in banks.items():
            if len(accesses) > 1:
                failures.append(f"cycle {cycle} bank {bank}: {accesses}")

    for place, events in by_word.items():
        events.sort()
        for before, after in zip(events, events[1:]):
            if before[0] == after[0] or before[1] == after[1]:
                failures.append(f"word {place}: {before} then {after}")

    if failures:
        shown = "\n  ".join(failures[:8])
        raise FailedCheck(f"R = {rows_units}: {len(failures)} posterior conflicts, first:\n  {shown}")
    return LAYERS * layer_cycles


def unload_cycles(tables, rows_units):
    depth = Z // rows_units
    offsets = bank_table(tables, rows_units)
    group = 2 if rows_units == 16 else 1
    total = 0
    for first in range(0, DATA_COLUMNS, group):
        count = [0] * POSTERIOR_BANKS
        for j in range(first, first + group):
            for word in range(depth):
                count[posterior_location(offsets, j, word)[0]] += 1
        cycles = max(count)
        if cycles * POSTERIOR_BANKS != group * depth:
            raise FailedCheck(f"R = {rows_units}: columns {first}..{first + group - 1} spread as {count}")
        total += cycles
    if total > UNLOAD_LIMIT:
        raise FailedCheck(f"R = {rows_units}: unload takes {total} cycles, limit {UNLOAD_LIMIT}")
    return total


def check_message_store(rows_units):
    depth = Z // rows_units
    passes = LAYERS * depth
    pass_bits = CIRCULANTS * rows_units * MESSAGE_BITS
    if rows_units == 16:
        words_per_pass = CIRCULANTS
        if rows_units * MESSAGE_BITS > SRAM_BITS:
            raise FailedCheck("R = 16: check-message word wider than the SRAM")
    else:
        words_per_pass = -(-pass_bits // SRAM_BITS)
    if words_per_pass * SRAM_BITS < pass_bits:
        raise FailedCheck(f"R = {rows_units}: {pass_bits} bits do not fit in {words_per_pass} words")

    places = set()
    for p in range(passes):
        for word in range(words_per_pass):
            place = (p % CHECK_BANKS, (p // CHECK_BANKS) * words_per_pass + word)
            if place[1] >= SRAM_WORDS or place in places:
                raise FailedCheck(f"R = {rows_units}: pass {p} word {word} at {place} out of range or reused")
            places.add(place)

    # Passes of one layer overlap their two successors, and layers never overlap.
    for layer in range(LAYERS):
        for g in range(depth):
            for later in (g + 1, g + 2):
                if later < depth and (layer * depth + g) % CHECK_BANKS == (layer * depth + later) % CHECK_BANKS:
                    raise FailedCheck(f"R = {rows_units}: passes {g} and {later} of layer {layer} share a bank")
    return words_per_pass, max(address for _, address in places) + 1


def run_checks(tables):
    report = []
    check_structure(tables)
    check_four_cycles(tables)
    check_parity_invertible(tables)
    report.append("no 4-cycles, parity part invertible")
    for rows_units in ROW_UNIT_OPTIONS:
        check_lane_mapping(rows_units)
        posterior_depth = check_posterior_store(tables, rows_units)
        iteration = simulate_schedule(tables, rows_units)
        unload = unload_cycles(tables, rows_units)
        words_per_pass, message_depth = check_message_store(rows_units)
        if rows_units == 16 and iteration > ITERATION_CYCLE_LIMIT:
            raise FailedCheck(f"R = 16: iteration takes {iteration} cycles, limit {ITERATION_CYCLE_LIMIT}")
        report.append(
            f"R = {rows_units}: iteration {iteration} cycles, unload {unload} cycles, "
            f"posterior banks {posterior_depth}/{SRAM_WORDS} words, "
            f"check-message banks {message_depth}/{SRAM_WORDS} words ({words_per_pass} per pass), "
            f"no bank read and written in one cycle"
        )
    return report


# OUTPUT
def render_json(tables):
    document = {"generated": "Generated by model/construct_code.py. Do not edit by hand."}
    document.update(
        {
            "z": Z,
            "layers": LAYERS,
            "circulants_per_layer": CIRCULANTS,
            "columns": COLUMNS,
            "data_columns": DATA_COLUMNS,
        }
    )
    document.update(tables)
    lines = ["{"]
    items = list(document.items())
    for index, (key, value) in enumerate(items):
        comma = "," if index < len(items) - 1 else ""
        if isinstance(value, list) and value and isinstance(value[0], list):
            inner = ",\n".join("    " + json.dumps(row) for row in value)
            lines.append(f'  "{key}": [\n{inner}\n  ]{comma}')
        else:
            lines.append(f'  "{key}": {json.dumps(value)}{comma}')
    lines.append("}")
    return "\n".join(lines) + "\n"


def render_package(tables):
    def array_2d(values, width):
        rows = ["    '{" + ", ".join(f"{width}'d{v}" for v in row) + "}" for row in values]
        return "'{\n" + ",\n".join(rows) + "\n  }"

    def array_1d(values, width):
        chunks = [values[i:i + 20] for i in range(0, len(values), 20)]
        rows = ["    " + ", ".join(f"{width}'d{v}" for v in chunk) for chunk in chunks]
        return "'{\n" + ",\n".join(rows) + "\n  }"

    return (
        "// Generated by model/construct_code.py, do not edit by hand.\n"
        "package ldpc_code_pkg;\n"
        "\n"
        "  // CODE SIZE\n"
        f"  localparam int Z = {Z};\n"
        f"  localparam int LAYERS = {LAYERS};\n"
        f"  localparam int CIRCULANTS_PER_LAYER = {CIRCULANTS};\n"
        f"  localparam int COLUMNS = {COLUMNS};\n"
        f"  localparam int DATA_COLUMNS = {DATA_COLUMNS};\n"
        "\n"
        "  // CIRCULANTS IN PROCESSING ORDER\n"
        f"  localparam logic [6:0] CIRCULANT_COLUMN [{LAYERS}][{CIRCULANTS}] = "
        f"{array_2d(tables['circulant_column'], 7)};\n"
        "\n"
        f"  localparam logic [6:0] CIRCULANT_SHIFT [{LAYERS}][{CIRCULANTS}] = "
        f"{array_2d(tables['circulant_shift'], 7)};\n"
        "\n"
        "  // POSTERIOR BANK OFFSETS\n"
        f"  localparam logic [1:0] BANK_OFFSET_R16 [{COLUMNS}] = {array_1d(tables['bank_offset_r16'], 2)};\n"
        "\n"
        f"  localparam logic [1:0] BANK_OFFSET_R12 [{COLUMNS}] = {array_1d(tables['bank_offset_r12'], 2)};\n"
        "\n"
        "endpackage\n"
    )


def render_table(tables):
    lines = [
        ".. list-table:: Base matrix (block column/shift, in circulant order)",
        "   :header-rows: 1",
        "   :widths: 1 12",
        "",
        "   * - layer",
        "     - circulants",
    ]
    for layer, (columns, shifts) in enumerate(zip(tables["circulant_column"], tables["circulant_shift"])):
        lines.append(f"   * - {layer}")
        entries = " ".join(f"{column}/{shift}" for column, shift in zip(columns, shifts))
        lines.extend(textwrap.wrap(entries, 79, initial_indent="     - ", subsequent_indent="       "))
    return "\n".join(lines) + "\n"


def plan_with_table(plan, tables):
    if plan.count(TABLE_BEGIN) != 1 or plan.count(TABLE_END) != 1:
        raise FailedCheck(f"{PLAN_PATH.relative_to(ROOT)} lacks the base matrix markers")
    head, rest = plan.split(TABLE_BEGIN)
    _, tail = rest.split(TABLE_END)
    return head + TABLE_BEGIN + "\n" + render_table(tables) + "\n" + TABLE_END + tail


def load_tables():
    document = json.loads(TABLES_PATH.read_text())
    return {key: document[key] for key in ("circulant_column", "circulant_shift", "bank_offset_r16", "bank_offset_r12")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check-only", action="store_true", help="verify the committed tables, write nothing")
    parser.add_argument(
        "--flip-offset",
        nargs=2,
        type=int,
        metavar=("R", "COLUMN"),
        help="add 1 to one bank offset of the committed tables before checking (implies --check-only)",
    )
    args = parser.parse_args()

    try:
        derived = construct()
        if args.check_only or args.flip_offset:
            if not TABLES_PATH.exists() or not PACKAGE_PATH.exists():
                raise FailedCheck(f"{TABLES_PATH.relative_to(ROOT)} or {PACKAGE_PATH.relative_to(ROOT)} is missing")
            tables = load_tables()
            if tables != derived:
                raise FailedCheck("committed tables differ from the construction")
            if PACKAGE_PATH.read_text() != render_package(tables):
                raise FailedCheck("rtl/ldpc_code_pkg.sv differs from the committed tables")
            plan = PLAN_PATH.read_text()
            if plan != plan_with_table(plan, tables):
                raise FailedCheck("the base matrix in doc/plan.rst differs from the committed tables")
            if args.flip_offset:
                rows_units, column = args.flip_offset
                offsets = bank_table(tables, rows_units)
                offsets[column] = (offsets[column] + 1) % POSTERIOR_BANKS
                print(f"flipped BANK_OFFSET_R{rows_units}[{column}] to {offsets[column]}")
            report = run_checks(tables)
        else:
            report = run_checks(derived)
            TABLES_PATH.write_text(render_json(derived))
            PACKAGE_PATH.write_text(render_package(derived))
            PLAN_PATH.write_text(plan_with_table(PLAN_PATH.read_text(), derived))
            report.append(f"wrote {TABLES_PATH.relative_to(ROOT)}, {PACKAGE_PATH.relative_to(ROOT)} "
                          f"and the base matrix in {PLAN_PATH.relative_to(ROOT)}")
    except FailedCheck as failure:
        print(f"FAIL: {failure}", file=sys.stderr)
        return 1
    except Exception as error:
        print(f"FAIL: check could not run: {error!r}", file=sys.stderr)
        return 1

    for line in report:
        print(line)
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
