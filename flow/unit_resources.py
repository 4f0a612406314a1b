#!/usr/bin/env python3
"""LUT4, flip-flop and EBR counts per unit of a routed nextpnr-ecp5 design, beside the
requirements' estimates and the grade-7 ceiling.

python3 flow/unit_resources.py ROUTED_JSON [--log NEXTPNR_LOG] [--rst FILE] [--text FILE]
"""

import argparse
import collections
import json
import os
import re
import sys

# unit and the cell name prefixes that it takes; the first unit with a matching prefix wins
UNITS = [
    ("lanes", ("core.search.lanes[",)),
    ("store", ("core.search.store.",)),
    ("top table", ("core.search.top_table.",)),
    ("search write, scrub and dispatch", ("core.search.",)),
    ("parser and row FIFO", ("core.parser.", "core.layout.", "receiver.row_fifo.")),
    ("reorder buffer and packers", ("core.reorder.", "core.packer.")),
    ("link receiver", ("receiver.",)),
    ("link transmitter", ("transmitter.",)),
    ("sdram", ("memory.",)),
    ("control", ("control.",)),
    ("clocks, admission and top level", ("",)),
]
TOP_LEVEL = UNITS[-1][0]

# Requirements, item 6 (Closure), unit table: row, LUTs, RAMs
REQUIREMENTS = [
    ("Link receiver, deskew, framing, CRC", 3000, 4),
    ("Link transmitter, credits", 1800, 2),
    ("Row parser, column splitter", 3500, 6),
    ("Search lane (12)", 19200, 0),
    ("Dictionary bank, SECDED, arbiter, replay (32)", 15300, 128),
    ("Key packer (4)", 4800, 0),
    ("Reorder buffer", 1500, 8),
    ("SDRAM controller, dictionary loader", 2200, 4),
    ("Control, counters, scrubber", 2000, 2),
]
REQUIREMENTS_TOTAL = (53300, 154)

# requirements rows that each unit covers; the top table and the search write, scrub and
# dispatch logic have no row of their own there
COVERS = {
    "lanes": ["Search lane (12)"],
    "store": ["Dictionary bank, SECDED, arbiter, replay (32)"],
    "parser and row FIFO": ["Row parser, column splitter"],
    "reorder buffer and packers": ["Key packer (4)", "Reorder buffer"],
    "link receiver": ["Link receiver, deskew, framing, CRC"],
    "link transmitter": ["Link transmitter, credits"],
    "sdram": ["SDRAM controller, dictionary loader"],
    "control": ["Control, counters, scrubber"],
}

COUNTED = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW")
# nets with more users than this (constants, clocks, enables) are not followed to find the unit of
# a cell that the packer made
FOLLOW_LIMIT = 16
SEARCH_LIMIT = 64


def unit_of_name(name):
    name = name.lstrip("\\")
    for unit, prefixes in UNITS:
        if any(name.startswith(prefix) for prefix in prefixes):
            return unit
    return TOP_LEVEL


def read_design(path):
    with open(path) as stream:
        design = json.load(stream)
    tops = [module for module in design.get("modules", {}).values() if "top" in module.get("attributes", {})]
    if len(tops) != 1:
        sys.exit(f"unit_resources: {path} holds {len(tops)} top modules, expected 1")
    return tops[0]["cells"]


def assign_units(cells):
    """Unit of every counted cell. The packer's own carry cells ($nextpnr_CCU2C_*) carry no
    hierarchy, so they take the unit of the nearest named cell through their nets, and its constant
    drivers go to the top level."""
    users = collections.defaultdict(list)
    for name, cell in cells.items():
        for bits in cell.get("connections", {}).values():
            for bit in bits:
                if isinstance(bit, int):
                    users[bit].append(name)

    units = {}
    by_net = 0
    for name, cell in cells.items():
        if cell["type"] not in COUNTED:
            continue
        if not name.startswith("$"):
            units[name] = unit_of_name(name)
            continue
        if name.startswith("$PACKER_"):
            units[name] = TOP_LEVEL
            continue
        seen = {name}
        frontier = [name]
        found = None
        while frontier and found is None:
            following = []
            for current in frontier:
                for bits in cells[current].get("connections", {}).values():
                    for bit in bits:
                        if not isinstance(bit, int) or len(users[bit]) > FOLLOW_LIMIT:
                            continue
                        for other in users[bit]:
                            if other in seen:
                                continue
                            seen.add(other)
                            if not other.startswith("$"):
                                found = found or other
                            following.append(other)
            frontier = following if len(seen) < SEARCH_LIMIT else []
        units[name] = unit_of_name(found) if found else TOP_LEVEL
        by_net += found is not None
    return units, by_net


def count(cells, units):
    counts = {unit: collections.Counter() for unit, _ in UNITS}
    for name, unit in units.items():
        cell = cells[name]
        kind = cell["type"]
        counts[unit][kind] += 1
        if kind == "TRELLIS_COMB":
            mode = cell.get("parameters", {}).get("MODE", "LOGIC")
            if mode == "CCU2":
                counts[unit]["carry"] += 1
            elif mode in ("DPRAM", "RAMW_BLOCK"):
                counts[unit]["lut ram"] += 1
    return counts


def read_utilisation(path):
    """The last device utilisation block of a nextpnr log: cell type to count."""
    blocks = []
    with open(path, errors="replace") as stream:
        for line in stream:
            if "Device utilisation:" in line:
                blocks.append({})
                continue
            match = re.match(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%", line)
            if blocks and match:
                blocks[-1][match.group(1)] = int(match.group(2))
    return blocks[-1] if blocks else {}


def estimate(unit):
    rows = {name: (luts, rams) for name, luts, rams in REQUIREMENTS}
    if unit not in COVERS:
        return None
    return (sum(rows[row][0] for row in COVERS[unit]), sum(rows[row][1] for row in COVERS[unit]))


def table_rows(counts):
    header = ["Unit", "LUT4", "Carry", "LUT RAM", "FF", "EBR", "Estimate LUTs", "Estimate EBRs",
              "Grade 7 LUT4", "Grade 7 FF", "Grade 7 EBR"]
    rows = []
    total = collections.Counter()
    for unit, _ in UNITS:
        found = counts[unit]
        total.update(found)
        guess = estimate(unit)
        rows.append([unit, found["TRELLIS_COMB"], found["carry"], found["lut ram"], found["TRELLIS_FF"],
                     found["DP16KD"], guess[0] if guess else "none", guess[1] if guess else "none",
                     found["TRELLIS_COMB"] * 11 // 10, found["TRELLIS_FF"] * 11 // 10, found["DP16KD"] * 11 // 10])
    rows.append(["total", total["TRELLIS_COMB"], total["carry"], total["lut ram"], total["TRELLIS_FF"],
                 total["DP16KD"], REQUIREMENTS_TOTAL[0], REQUIREMENTS_TOTAL[1], "", "", ""])
    return header, rows, total


def cell_text(value):
    return f"{value:,}" if isinstance(value, int) else value


def requirements_rows():
    header = ["Requirements row", "LUTs", "RAMs", "Unit here"]
    covered_by = {row: unit for unit, rows in COVERS.items() for row in rows}
    rows = [[name, luts, rams, covered_by[name]] for name, luts, rams in REQUIREMENTS]
    rows.append(["total", REQUIREMENTS_TOTAL[0], REQUIREMENTS_TOTAL[1], ""])
    return header, rows


def notes(routed, by_net, ramw):
    return [
        f"Counted from {routed}. Cells are grouped by their hierarchical names. The row FIFO, which "
        "sits in the link receiver, is counted with the parser, and the core's admission and epoch "
        "logic with the top level.",
        "LUT4 counts every TRELLIS_COMB cell, as nextpnr's utilisation does. That is one for each LUT4 "
        "of logic, one for each half of a CCU2C carry cell (Carry), and for each TRELLIS_DPR16X4 four "
        "read LUTs and the two LUT sites that its write port takes (LUT RAM). The write port itself "
        f"(TRELLIS_RAMW, {ramw:,} in all) is not counted again. {by_net:,} cells that the packer added "
        "without a hierarchical name take the unit of the nearest named cell on their nets.",
        "Estimates are the LUTs and RAMs of the requirements' unit table (Requirements, item 6, "
        "Closure), whose rows the second table assigns to units. The top table and the search write, "
        "scrub and dispatch logic have no row there.",
        "The grade-7 columns are each grade-8 count plus a tenth, rounded down, which is the most "
        "that a unit may grow at grade 7.",
    ]


def plain_table(header, rows):
    cells = [header] + [[cell_text(value) for value in row] for row in rows]
    widths = [max(len(str(row[column])) for row in cells) for column in range(len(header))]
    numeric = [all(isinstance(row[column], int) or row[column] in ("", "none") for row in rows)
               for column in range(len(header))]
    lines = []
    for index, row in enumerate(cells):
        lines.append("  ".join(str(value).rjust(widths[column]) if numeric[column] else str(value).ljust(widths[column])
                               for column, value in enumerate(row)).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def rst_table(header, rows):
    cells = [header] + [[cell_text(value) for value in row] for row in rows]
    widths = [max(len(str(row[column])) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(widths[column]) for column, value in enumerate(header)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(str(value).ljust(widths[column]) for column, value in enumerate(row)).rstrip())
    lines.append(rule)
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(prog="unit_resources.py")
    parser.add_argument("routed")
    parser.add_argument("--log", help="nextpnr log of the run (default: nextpnr.log beside the JSON)")
    parser.add_argument("--rst")
    parser.add_argument("--text")
    args = parser.parse_args(argv)

    if sum(row[1] for row in REQUIREMENTS) != REQUIREMENTS_TOTAL[0] or \
            sum(row[2] for row in REQUIREMENTS) != REQUIREMENTS_TOTAL[1]:
        sys.exit("unit_resources: the requirements rows do not add up to their totals")
    log = args.log or os.path.join(os.path.dirname(args.routed), "nextpnr.log")
    for path in (args.routed, log):
        if not os.path.isfile(path):
            print(f"FAIL unit resources: {path} not found")
            return 1

    cells = read_design(args.routed)
    units, by_net = assign_units(cells)
    counts = count(cells, units)
    header, rows, total = table_rows(counts)

    utilisation = read_utilisation(log)
    problems = []
    for kind in COUNTED:
        if kind not in utilisation:
            problems.append(f"no {kind} line in the utilisation of {log}")
        elif total[kind] != utilisation[kind]:
            problems.append(f"{kind} {total[kind]} counted against {utilisation[kind]} in {log}")

    text = plain_table(header, rows)
    print("\n".join(text))
    if problems:
        for problem in problems:
            print(f"FAIL unit resources: {problem}")
        return 1

    paragraphs = notes(args.routed, by_net, total["TRELLIS_RAMW"])
    estimates_header, estimates = requirements_rows()
    if args.text:
        with open(args.text, "w") as stream:
            stream.write("\n\n".join(["\n".join(text), "\n".join(plain_table(estimates_header, estimates))]
                                     + paragraphs) + "\n")
    if args.rst:
        with open(args.rst, "w") as stream:
            stream.write("\n\n".join(["\n".join(rst_table(header, rows)),
                                       "\n".join(rst_table(estimates_header, estimates))] + paragraphs) + "\n")
    print(f"PASS unit resources: totals equal nextpnr's utilisation (TRELLIS_COMB {total['TRELLIS_COMB']}, "
          f"TRELLIS_FF {total['TRELLIS_FF']}, DP16KD {total['DP16KD']}, TRELLIS_RAMW {total['TRELLIS_RAMW']})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
