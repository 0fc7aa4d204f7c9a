#!/usr/bin/env python3
"""Standard-cell area of a final DEF by kind of cell, to the sign-off's count, and where the
buffers and inverters that no clock or hold repair placed stand and which repair placed them."""

import argparse
import collections
import gzip
import json
import re
import statistics
import sys


class InputError(Exception):
    pass


def read_lef(paths):
    """Class, size in um and whether a macro has a signal pin, for every macro of the LEF files."""
    macros = {}
    for path in paths:
        name = None
        pin_use = None
        in_pin = False
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "width": None, "height": None, "signals": False}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and not in_pin:
                    macros[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    macros[name]["width"], macros[name]["height"] = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    in_pin, pin_use = True, "SIGNAL"
                elif in_pin and words[0] == "USE":
                    pin_use = words[1]
                elif in_pin and words[0] == "END" and len(words) > 1:
                    if pin_use not in ("POWER", "GROUND"):
                        macros[name]["signals"] = True
                    in_pin = False
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    for name, macro in macros.items():
        if macro["width"] is None:
            raise InputError(f"LEF macro {name} has no SIZE")
    return macros


def read_liberty(paths):
    """Kind of each Liberty cell (register, clock gate or other) and its area."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        name = None
        with opener(path, "rt") as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    name = match.group(1)
                    cells.setdefault(name, {"kind": "other", "area": None})
                    continue
                if name is None:
                    continue
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                    cells[name]["kind"] = "register"
                elif "clock_gating_integrated_cell" in line:
                    cells[name]["kind"] = "clock gate"
                elif cells[name]["area"] is None:
                    match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                    if match:
                        cells[name]["area"] = float(match.group(1))
    return cells


def read_def(path):
    """Die, units, components with their places, pins, and the nets' connections and use."""
    components = {}
    pins = {}
    nets = {}
    declared = {}
    units = None
    die = None
    section = None
    text = ""
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif re.match(r"(COMPONENTS|PINS|NETS) \d+ ;", stripped):
                    section = stripped.split()[0]
                    declared[section] = int(stripped.split()[1])
                continue
            if stripped == f"END {section}":
                read = {"COMPONENTS": components, "PINS": pins, "NETS": nets}[section]
                if len(read) != declared[section]:
                    raise InputError(f"{path}: {section} declares {declared[section]} entries, {len(read)} were read")
                section = None
                continue
            text += " " + stripped
            if not stripped.endswith(";"):
                continue
            entry, text = text.strip(), ""
            if not entry.startswith("- "):
                raise InputError(f"{path}: unread {section} entry: {entry[:80]}")
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
                if not match:
                    raise InputError(f"{path}: unplaced or unread component: {entry[:80]}")
                name, master, x, y, orient = match.groups()
                components[name] = (master, int(x), int(y), orient)
            elif section == "PINS":
                match = re.match(r"- (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
                if not match:
                    raise InputError(f"{path}: unplaced or unread pin: {entry[:80]}")
                pins[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            else:
                name = entry.split()[1]
                head = entry.split(" + ", 1)[0]
                use = re.search(r"\+ USE (\w+)", entry)
                nets[name] = {"pins": re.findall(r"\( (\S+) (\S+) \)", head),
                              "use": use.group(1) if use else "SIGNAL"}
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA line")
    if not components or not nets:
        raise InputError(f"{path}: no COMPONENTS or NETS section")
    return units, die, components, pins, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--signoff", help="sign-off report.json whose cell_area_um2 the total must equal")
    parser.add_argument("--edge-um", type=float, default=10.0, help="distance from the die edge counted as near pins")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = read_lef(args.lef)
    liberty = read_liberty(args.lib)
    units, die, components, pins, nets = read_def(args.def_file)

    # Drivers of clock nets, and the load count and pin positions of every net
    drives_clock = set()
    for net in nets.values():
        if net["use"] == "CLOCK":
            drives_clock.update(instance for instance, pin in net["pins"] if pin in ("Y", "GCLK"))
    output_net = {}
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            if pin == "Y":
                output_net[instance] = name

    def kind_of(name, master):
        macro = macros[master]
        if not macro["class"].startswith("CORE"):
            return "macros and blocks"
        if not macro["signals"]:
            if master.startswith("TAPCELL"):
                return "taps (excluded)"
            if master.startswith("DECAP"):
                return "decaps (excluded)"
            return "fill (excluded)"
        if master.startswith("TIE"):
            return "tie cells"
        cell = liberty.get(master)
        if cell is None:
            raise InputError(f"{master} is in no Liberty file given")
        if cell["kind"] == "register":
            return "registers"
        if cell["kind"] == "clock gate":
            return "clock gates (ICG)"
        plain_master = re.match(r"(\w+?)_ASAP7", master).group(1)
        buffer = re.match(r"(BUF|HB|INV|CKINV)", plain_master) is not None
        if buffer and (re.match(r"clk_\w+_(buffer|delay_\d+)$", name) or re.match(r"clk(buf|inv|load)_", name)
                       or name in drives_clock):
            return "clock tree"
        if buffer and name.startswith("hold"):
            return "hold buffers"
        if buffer:
            return "other buffers and inverters"
        return "logic"

    order = ["registers", "logic", "clock tree", "clock gates (ICG)", "hold buffers", "other buffers and inverters",
             "tie cells", "taps (excluded)", "fill (excluded)", "decaps (excluded)", "macros and blocks"]
    counted = order[:7]
    count = collections.Counter()
    area = collections.Counter()
    liberty_area = collections.Counter()
    kinds = {}
    for name, (master, x, y, orient) in components.items():
        if master not in macros:
            raise InputError(f"component {name} is a {master}, which no LEF file given has")
        kind = kind_of(name, master)
        kinds[name] = kind
        count[kind] += 1
        area[kind] += round(macros[master]["width"] * units) * round(macros[master]["height"] * units)
        if kind in counted:
            liberty_area[kind] += liberty[master]["area"] or 0.0

    scale = float(units * units)
    total = sum(area[kind] for kind in counted) / scale
    report = [args.title or f"Cell area of {args.def_file}", ""]
    rows = [[kind, f"{count[kind]:,}", f"{area[kind] / scale:,.3f}",
             f"{100 * area[kind] / scale / total:.1f}" if kind in counted else "-",
             f"{liberty_area[kind]:,.3f}" if kind in counted else "-"] for kind in order]
    rows.append(["total as sign-off counts", f"{sum(count[kind] for kind in counted):,}", f"{total:,.3f}", "100.0",
                 f"{sum(liberty_area[kind] for kind in counted):,.3f}"])
    report += table(rows, ["kind", "cells", "area (um2)", "share (%)", "Liberty area (um2)"])
    report.append("")
    report.append("The total counts every placed cell of a CORE class with a signal pin, by its LEF size, as the "
                  "sign-off's placement check does: taps, fill and decaps have none, and macros and blocks are not "
                  "of a CORE class.")

    failed = None
    if args.signoff:
        with open(args.signoff) as file:
            recorded = json.load(file)["figures"]["cell_area_um2"]
        report.append(f"Sign-off's cell_area_um2: {recorded:,.5f} um2; this count {total:,.5f} um2.")
        if abs(recorded - total) > 0.005:
            failed = f"the total {total:.5f} um2 differs from the sign-off's {recorded:.5f} um2"

    # Other buffers and inverters: where they stand and which step placed them
    blocks = [(components[name][1], components[name][2], macros[master]) for name, (master, *_ ) in
              components.items() if master == "hau_slice"]
    others = [name for name, kind in kinds.items() if kind == "other buffers and inverters"]
    report.append("")
    report.append(f"Other buffers and inverters: {len(others):,}" + (", above 13,000" if len(others) > 13000 else ""))

    def region(name):
        master, x, y, orient = components[name]
        width = round(macros[master]["width"] * units)
        height = round(macros[master]["height"] * units)
        cx, cy = x + width // 2, y + height // 2
        edge = args.edge_um * units
        near = min(cx - die[0], die[2] - cx, cy - die[1], die[3] - cy) < edge
        if not blocks:
            return "no slices", near
        xs = [bx for bx, _, _ in blocks] + [bx + round(macro["width"] * units) for bx, _, macro in blocks]
        west, east = min(xs), max(xs)
        lower = [by + round(macro["height"] * units) for bx, by, macro in blocks]
        upper = [by for bx, by, macro in blocks]
        channel_low, channel_high = min(lower), max(upper)
        if channel_low > channel_high:
            channel_low, channel_high = sorted(set(lower))[0], sorted(set(upper))[-1]
        if cx >= east:
            return "east region", near
        if west <= cx < east and channel_low <= cy < channel_high:
            return "row channel", near
        lefts = sorted(set(bx + round(macro["width"] * units) for bx, _, macro in blocks))
        rights = sorted(set(bx for bx, _, _ in blocks))
        if len(lefts) > 1 and lefts[0] <= cx < rights[-1]:
            return "column channel", near
        return "around the slices", near

    def step(name):
        if re.match(r"_\d+_$", name):
            return "synthesis"
        match = re.match(r"([a-z_]+?)_?\d+$", name)
        return match.group(1) if match else name

    def span(name):
        net = output_net.get(name)
        if net is None:
            return 0, 0.0
        points = []
        for instance, pin in nets[net]["pins"]:
            if instance == "PIN":
                if pin in pins:
                    points.append(pins[pin])
            elif instance in components:
                points.append(components[instance][1:3])
        if not points:
            return 0, 0.0
        xs, ys = zip(*points)
        return len(nets[net]["pins"]) - 1, (max(xs) - min(xs) + max(ys) - min(ys)) / units

    def cell_area(name):
        macro = macros[components[name][0]]
        return round(macro["width"] * units) * round(macro["height"] * units) / scale

    regions = ["east region", "row channel", "column channel", "around the slices"] if blocks else ["no slices"]
    by_step = collections.defaultdict(list)
    for name in others:
        by_step[step(name)].append(name)
    rows = []
    for name_step, members in sorted(by_step.items(), key=lambda item: -len(item[1])):
        places = [region(name) for name in members]
        spans = [span(name) for name in members]
        inverters = sum(1 for name in members if re.match(r"(INV|CKINV)", components[name][0]))
        rows.append([name_step, f"{len(members):,}", f"{inverters:,}", f"{sum(cell_area(name) for name in members):,.2f}"]
                    + [f"{sum(1 for place, _ in places if place == column):,}" for column in regions]
                    + [f"{sum(1 for _, near in places if near):,}",
                       f"{statistics.median(fanout for fanout, _ in spans):.0f}",
                       f"{statistics.median(length for _, length in spans):.1f}"])
    header = ["placed by (name)", "cells", "inverters", "area (um2)"] + regions \
        + [f"within {args.edge_um:g} um of the die edge", "median fanout", "median net span (um)"]
    report.append("")
    report += table(rows, header)

    with open(args.out, "w") as file:
        file.write("\n".join(report) + "\n")
    print(f"{args.def_file}: {total:,.3f} um2 of cells as sign-off counts; {len(others):,} other buffers and "
          f"inverters; report in {args.out}")
    if failed:
        raise InputError(failed)


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    line = "  ".join("=" * width for width in widths)
    out = [line, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), line]
    out += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    out.append(line)
    return out


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"cell_area: {error}", file=sys.stderr)
        sys.exit(1)
