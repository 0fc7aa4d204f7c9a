#!/usr/bin/env python3
"""Power of a level's instances by kind, from the sign-off's power/instances.tsv.

    power_groups.py LABEL=INSTANCES.tsv [LABEL=INSTANCES.tsv ...]

Prints one reStructuredText table with a column pair (cells, mW) for each file. The kinds follow
the instance and cell names that the flow gives: the hardened slices (which the top's file lists
without power, since the sign-off counts each at its own run), the register files and the gates in front of their
clock pins, the other clock gates, the clock tree's buffers, hold buffers, registers, other buffers
and inverters, other logic, and taps and fill. A file with another header, a line that does not
parse or an instance of no kind stops the script with an error.
"""
import csv
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = [
    "hardened slices",
    "register files",
    "register-file clock gates",
    "other clock gates",
    "clock tree buffers",
    "hold buffers",
    "registers",
    "other buffers and inverters",
    "logic",
    "taps and fill",
]


def kind_of(instance, cell):
    if cell == "hau_slice":
        return "hardened slices"
    if cell.startswith("fakeregfile_"):
        return "register files"
    if cell.startswith("ICG"):
        if re.search(r"u_(write|read)_gate\b", instance):
            return "register-file clock gates"
        return "other clock gates"
    if re.match(r"(TAP|FILL|DECAP)", cell):
        return "taps and fill"
    if re.match(r"(clkbuf_|clkload|clk_)", instance):
        return "clock tree buffers"
    if instance.startswith("hold"):
        return "hold buffers"
    if re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", cell):
        return "registers"
    if re.match(r"(BUF|INV|CKINV|HB)", cell):
        return "other buffers and inverters"
    if re.match(r"[A-Z]", cell):
        return "logic"
    raise ValueError(f"instance {instance} of cell {cell} is of no kind")


def read(path):
    totals = {kind: [0, 0.0] for kind in KINDS}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != HEADER:
            raise ValueError(f"{path}: header {header}, expected {HEADER}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(HEADER):
                raise ValueError(f"{path}:{number}: {len(row)} fields")
            instance, cell = row[0], row[1]
            power = float(row[5])
            kind = kind_of(instance, cell)
            totals[kind][0] += 1
            totals[kind][1] += power * 1e3
    return totals


def main(arguments):
    if not arguments or any("=" not in argument for argument in arguments):
        sys.exit(__doc__)
    columns = []
    for argument in arguments:
        label, path = argument.split("=", 1)
        columns.append((label, read(path)))
    width = max(len(kind) for kind in KINDS + ["kind", "all instances"])
    cell = max(12, max(len(label) for label, _ in columns) + 6)
    rule = " ".join(["=" * width] + ["=" * cell] * (2 * len(columns)))
    print(rule)
    print(" ".join(["kind".ljust(width)] + [f"{label} cells".ljust(cell) + " " + f"{label} mW".ljust(cell)
                                             for label, _ in columns]).rstrip())
    print(rule)
    for kind in KINDS + ["all instances"]:
        fields = [kind.ljust(width)]
        for _, totals in columns:
            if kind == "all instances":
                count = sum(value[0] for value in totals.values())
                power = sum(value[1] for value in totals.values())
            else:
                count, power = totals[kind]
            fields += [f"{count:,}".ljust(cell), f"{power:.2f}".ljust(cell)]
        print(" ".join(fields).rstrip())
    print(rule)


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except (OSError, ValueError) as error:
        sys.exit(f"power_groups: {error}")
