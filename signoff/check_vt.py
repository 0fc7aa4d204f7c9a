#!/usr/bin/env python3
"""SLVT share of the standard cells in one level's netlist."""

import argparse
import collections
import re
import sys

LIMIT_PERCENT = 28.0
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(")
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|assign|supply0|supply1|tri|parameter|localparam)\b")


def count_cells(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";", text)

    cells = collections.Counter()
    modules = []
    unparsed = []
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement or DECLARATION.match(statement):
            continue
        if statement.startswith("module "):
            modules.append(statement.split()[1].split("(")[0])
            continue
        match = INSTANCE.match(statement)
        if match:
            cells[match.group(1)] += 1
        else:
            unparsed.append(statement[:100])
    return cells, modules, unparsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    failures = []
    try:
        cells, modules, unparsed = count_cells(arguments.netlist)
    except OSError as error:
        cells, modules, unparsed = collections.Counter(), [], []
        failures.append(f"netlist not readable: {error}")

    # Counts by threshold voltage
    # Fill, tap and decap cells are left out because they hold no logic and are placed after
    # timing closure, so counting them would let spare area hide SLVT logic.
    logic = collections.Counter()
    physical = collections.Counter()
    macros = collections.Counter()
    for cell, count in cells.items():
        match = CELL_NAME.match(cell)
        if not match:
            macros[cell] += count
        elif PHYSICAL_ONLY.match(match.group(1)):
            physical[match.group(2)] += count
        else:
            logic[match.group(2)] += count
    total = sum(logic.values())
    modules_defined = set(modules)

    # Checks
    if len(modules) != 1:
        failures.append(f"expected one flat module, found {len(modules)}: {' '.join(modules[:5])}")
    if unparsed:
        failures.append(f"{len(unparsed)} statements not parsed, first: {unparsed[0]}")
    if modules_defined & set(macros):
        failures.append("netlist is hierarchical: " + " ".join(sorted(modules_defined & set(macros))))
    if total == 0:
        failures.append("no standard cells found")
    share = 100.0 * logic["SL"] / total if total else 0.0

    lines.append(f"{arguments.level}  {arguments.netlist}")
    lines.append(f"{'Vt':<4}{'cells':>9}{'share':>9}")
    for vt in ("R", "L", "SL"):
        percent = 100.0 * logic[vt] / total if total else 0.0
        lines.append(f"{vt:<4}{logic[vt]:>9}{percent:>8.2f}%")
    lines.append(f"{'all':<4}{total:>9}")
    if physical:
        lines.append("fill, tap and decap cells (not counted): "
                     + ", ".join(f"{vt} {physical[vt]}" for vt in ("R", "L", "SL") if physical[vt]))
    if macros:
        lines.append("macros (not counted): " + ", ".join(f"{name} {count}" for name, count in sorted(macros.items())))
    if total and share > LIMIT_PERCENT:
        failures.append(f"SLVT share {share:.2f}% is over {LIMIT_PERCENT:.0f}%")
    for failure in failures:
        lines.append("VT CHECK FAIL: " + failure)
    if not failures:
        lines.append(f"VT CHECK PASS: SLVT {share:.2f}% of {total} cells, limit {LIMIT_PERCENT:.0f}%")

    report = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as output:
        output.write(report)
    sys.stdout.write(report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
