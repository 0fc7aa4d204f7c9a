#!/usr/bin/env python3
"""Spare cell clusters of a routed level, against the spare cell plan and the list written at placement."""

import argparse
import collections
import math
import os
import re
import sys

SPARE_NAME = re.compile(r"spare_c(\d+)_(\w+)$")
OPENDB_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                 "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
COMPONENT_KEYWORDS = {"EEQMASTER", "GENERATE", "SOURCE", "FOREIGN", "PLACED", "FIXED", "COVER", "UNPLACED",
                      "MASKSHIFT", "HALO", "ROUTEHALO", "WEIGHT", "REGION", "PROPERTY"}
NET_KEYWORDS = {"SHIELDNET", "NOSHIELD", "XTALK", "NONDEFAULTRULE", "SOURCE", "FIXEDBUMP", "FREQUENCY", "ORIGINAL",
                "USE", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY", "ROUTED", "FIXED", "COVER"}


class InputError(Exception):
    pass


def tcl_round(value):
    return int(math.floor(value + 0.5))


def read_plan(path):
    plan = {"cells": [], "ties": {}, "levels": {}, "dense": collections.defaultdict(list)}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            try:
                if fields[0] == "cell" and len(fields) == 5:
                    kind, master, count, tie = fields[1:]
                    plan["cells"].append((kind, master, int(count), tie))
                elif fields[0] == "tie" and len(fields) == 3:
                    plan["ties"][fields[1]] = fields[2]
                elif fields[0] == "level" and len(fields) == 5:
                    plan["levels"][fields[1]] = tuple(float(value) for value in fields[2:])
                elif fields[0] == "dense" and len(fields) == 3:
                    plan["dense"][fields[1]].append(fields[2])
                else:
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: unread line of the spare cell plan: {line.strip()}")
    for kind, master, count, tie in plan["cells"]:
        if tie not in plan["ties"]:
            raise InputError(f"{path}: spare {kind} is tied to {tie}, which has no tie line")
    if not plan["cells"] or not plan["ties"] or not plan["levels"]:
        raise InputError(f"{path}: no cell, tie or level lines")
    return plan


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "width": None, "height": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "PIN" and pin is None:
                    pin = words[1]
                    macros[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin is not None and words[0] == "DIRECTION":
                    macros[name]["pins"][pin]["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    macros[name]["pins"][pin]["use"] = words[1]
                elif pin is not None and words[:2] == ["END", pin]:
                    pin = None
                elif pin is None and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif pin is None and words[0] == "SIZE":
                    macros[name]["width"], macros[name]["height"] = float(words[1]), float(words[3])
                elif pin is None and words[:2] == ["END", name]:
                    name = None
    for name, macro in macros.items():
        if macro["width"] is None:
            raise InputError(f"LEF macro {name} has no SIZE")
    return macros


def signal_pins(macro):
    return {pin: data for pin, data in macro["pins"].items() if data["use"] not in ("POWER", "GROUND")}


def parse_connections(tokens, start, where):
    """Connections ( instance pin ) from tokens[start] on, up to the first + or ; outside them."""
    connections = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 < len(tokens) and tokens[index + 3] == ")":
            connections.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        elif tokens[index + 3:index + 6] == ["+", "SYNTHESIZED", ")"]:
            connections.append((tokens[index + 1], tokens[index + 2]))
            index += 6
        else:
            raise InputError(f"{where}: unread connection {' '.join(tokens[index:index + 6])}")
    return connections, index


def read_def(path):
    design = {"units": None, "die": None, "name": None, "rows": [], "components": {}, "nets": {},
              "special": {}, "properties": 0}
    declared = {}
    section = None
    entry = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None:
                words = stripped.split()
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW":
                    design["rows"].append(read_row(words, f"{path}:{number}"))
                elif len(words) == 3 and words[1].isdigit() and words[2] == ";":
                    section = words[0]
                    declared[section] = int(words[1])
                    read = 0
                elif words[0] == "PROPERTYDEFINITIONS":
                    section = words[0]
                elif words[0] == "END" and words[1:] == ["DESIGN"]:
                    design["ended"] = True
                continue
            if stripped == f"END {section}":
                if entry:
                    raise InputError(f"{path}:{number}: {section} ends inside an entry")
                if section in ("COMPONENTS", "NETS", "SPECIALNETS") and read != declared[section]:
                    raise InputError(f"{path}: {section} declares {declared[section]} entries, {read} were read")
                section = None
                continue
            if section not in ("COMPONENTS", "NETS", "SPECIALNETS"):
                continue
            entry.append(stripped)
            if not stripped.endswith(";"):
                continue
            tokens = " ".join(entry).split()
            entry = []
            where = f"{path}:{number}"
            if tokens[0] != "-" or len(tokens) < 3:
                raise InputError(f"{where}: unread {section} entry: {' '.join(tokens)[:100]}")
            read += 1
            if section == "COMPONENTS":
                read_component(design, tokens, where)
            elif section == "NETS":
                read_net(design, tokens, where)
            else:
                connections, _ = parse_connections(tokens, 2, where)
                design["special"][tokens[1]] = connections
    if section is not None or not design.get("ended"):
        raise InputError(f"{path}: the file ends before END DESIGN")
    for needed in ("COMPONENTS", "NETS"):
        if needed not in declared:
            raise InputError(f"{path}: no {needed} section")
    if design["units"] is None or design["die"] is None or design["name"] is None:
        raise InputError(f"{path}: no DESIGN, UNITS or DIEAREA line")
    if not design["rows"]:
        raise InputError(f"{path}: no ROW lines")
    return design


def read_row(words, where):
    # ROW name site x y orient DO columns BY 1 STEP step 0 ;
    if len(words) < 14 or words[6] != "DO" or words[8] != "BY" or words[9] != "1" or words[10] != "STEP":
        raise InputError(f"{where}: unread ROW line: {' '.join(words)}")
    x, y, columns, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
    return {"x_min": x, "x_max": x + columns * step, "y": y, "site": step, "orient": words[5]}


def read_component(design, tokens, where):
    name, master = tokens[1], tokens[2]
    if name in design["components"]:
        raise InputError(f"{where}: component {name} is given twice")
    component = {"master": master, "status": None, "x": None, "y": None, "orient": None, "properties": {}}
    index = 3
    while tokens[index] != ";":
        if tokens[index] != "+" or tokens[index + 1] not in COMPONENT_KEYWORDS:
            raise InputError(f"{where}: component {name}: unread {' '.join(tokens[index:index + 3])}")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            if tokens[index] != "(" or tokens[index + 3] != ")":
                raise InputError(f"{where}: component {name}: unread placement")
            component.update(status=keyword, x=int(tokens[index + 1]), y=int(tokens[index + 2]),
                             orient=tokens[index + 4])
            index += 5
        elif keyword == "UNPLACED":
            component["status"] = keyword
        arguments = []
        while tokens[index] not in ("+", ";"):
            arguments.append(tokens[index])
            index += 1
        if keyword == "PROPERTY":
            for key, value in zip(arguments[0::2], arguments[1::2]):
                component["properties"][key] = value
            design["properties"] += 1
        elif keyword in ("PLACED", "FIXED", "COVER", "UNPLACED") and arguments:
            raise InputError(f"{where}: component {name}: unread {keyword} {' '.join(arguments)}")
    design["components"][name] = component


def read_net(design, tokens, where):
    name = tokens[1]
    if name in design["nets"]:
        raise InputError(f"{where}: net {name} is given twice")
    connections, index = parse_connections(tokens, 2, f"{where}: net {name}")
    if tokens[index] not in ("+", ";"):
        raise InputError(f"{where}: net {name}: unread {' '.join(tokens[index:index + 3])}")
    use = "SIGNAL"
    for position in range(index, len(tokens) - 1):
        if tokens[position] != "+":
            continue
        keyword = tokens[position + 1]
        if keyword not in NET_KEYWORDS:
            raise InputError(f"{where}: net {name}: unread + {keyword}")
        if keyword == "USE":
            use = tokens[position + 2]
    if tokens[-1] != ";":
        raise InputError(f"{where}: net {name} does not end with ;")
    design["nets"][name] = {"pins": connections, "use": use}


def read_placed(path):
    placed = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "master", "x", "y", "orient"]:
            raise InputError(f"{path}: the header is not instance, master, x, y, orient")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[4] not in OPENDB_ORIENT or not SPARE_NAME.match(fields[0]):
                raise InputError(f"{path}:{number}: unread line: {line.strip()}")
            if fields[0] in placed:
                raise InputError(f"{path}:{number}: {fields[0]} is listed twice")
            placed[fields[0]] = {"master": fields[1], "x": int(fields[2]), "y": int(fields[3]),
                                 "orient": OPENDB_ORIENT[fields[4]]}
    if not placed:
        raise InputError(f"{path}: no spare cells listed")
    return placed


def grid_sites(design, plan_level, cluster_width):
    """Cluster count of the plan's grid on this level's rows, as the insertion script places them."""
    pitch_um, reach_um, keepout_um = plan_level
    units = design["units"]
    pitch = tcl_round(pitch_um * units)
    east_limit = design["die"][2] - tcl_round(keepout_um * units)
    rows = design["rows"]
    row_height = min(abs(a["y"] - b["y"]) for a in rows for b in rows if a["y"] != b["y"]) if len(rows) > 1 else 0
    core = (min(row["x_min"] for row in rows), min(row["y"] for row in rows),
            max(row["x_max"] for row in rows), max(row["y"] for row in rows) + row_height)
    segments = []
    for row in rows:
        x_max = min(row["x_max"], east_limit)
        if x_max - row["x_min"] >= cluster_width:
            segments.append((row["x_min"], x_max - cluster_width, row["y"], row["site"]))
    count = 0
    y = core[1] + pitch // 2
    while y < core[3]:
        x = core[0] + pitch // 2
        while x < core[2]:
            if x > east_limit - cluster_width:
                if x - (east_limit - cluster_width) > pitch // 2:
                    x += pitch
                    continue
                x = east_limit - cluster_width
            best = None
            for x_min, x_max, row_y, site in segments:
                place_x = min(max(x - (x - x_min) % site, x_min), x_max)
                distance = abs(place_x - x) + abs(row_y - y)
                if best is None or distance < best:
                    best = distance
            if best is not None and best <= pitch // 2:
                count += 1
            x += pitch
        y += pitch
    return count, core


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--placed", required=True, help="spare_cells.tsv of the level whose spares these are")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--eco", action="store_true", help="metal-only ECO: spares in use are listed, not judged")
    args = parser.parse_args()

    report = []
    failures = []
    try:
        summary = check(args, report, failures)
    except (InputError, OSError, ValueError) as error:
        failures.append(f"input: {error}")
        summary = f"{args.level}: the spare cells could not be read"
    report.append("")
    report += [f"FAIL {failure}" for failure in failures]
    verdict = "FAIL" if failures else "PASS"
    report.append(f"Spare cells of {args.level}: {verdict}")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as file:
        file.write("\n".join(report) + "\n")
    print(f"{summary}: {verdict}; report in {args.out}")
    for failure in failures[:8]:
        print(f"  FAIL {failure}")
    if len(failures) > 8:
        print(f"  and {len(failures) - 8} more FAIL lines")
    sys.exit(1 if failures else 0)


def check(args, report, failures):
    plan = read_plan(args.plan)
    macros = read_lef(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    scale = float(units * units)
    base = not args.eco and args.level == design["name"]
    if args.level in plan["levels"] and args.level != design["name"]:
        raise InputError(f"{args.def_file} holds design {design['name']}, not level {args.level}")
    if design["name"] not in plan["levels"]:
        raise InputError(f"the plan has no level line for {design['name']}")
    pitch_um, reach_um, keepout_um = plan["levels"][design["name"]]

    def um(value):
        return f"{value / units:.3f}"

    # Expected cells of one cluster: suffix, master, tie net suffix
    expected = {}
    for tie, master in plan["ties"].items():
        expected[f"tie{tie}"] = {"master": master, "tie": tie, "kind": "tie"}
    for kind, master, count, tie in plan["cells"]:
        for copy in range(count):
            expected[f"{kind}{copy}"] = {"master": master, "tie": tie, "kind": kind}
    for entry in expected.values():
        if entry["master"] not in macros:
            raise InputError(f"spare master {entry['master']} is in no LEF file given")
    cluster_size = len(expected)
    placed_list = read_placed(args.placed)
    cluster_width = sum(tcl_round(macros[entry["master"]]["width"] * units) for entry in expected.values())

    report.append(f"Spare cells of {args.level}")
    report.append("")
    report.append(f"Read {args.def_file} (design {design['name']}, {units} units per um, {len(design['components']):,} "
                  f"components, {len(design['nets']):,} nets), the placed list {args.placed}, the plan {args.plan} "
                  f"and {len(args.lef)} LEF files for cell sizes and pin directions.")
    report.append(f"The plan gives {design['name']} a pitch of {pitch_um:g} um, a reach of {reach_um:g} um and an east "
                  f"keepout of {keepout_um:g} um. A cluster holds {cluster_size} cells: "
                  + ", ".join(f"{name} {entry['master']}" for name, entry in expected.items()) + ".")
    if args.eco:
        report.append("This is a metal-only ECO: spares in use are listed and not judged, and the reach is reported "
                      "over the clusters still full but not held against the bar, which applies to base levels only.")
    elif not base:
        report.append(f"Level {args.level} is an outline of {design['name']}, whose spares it keeps, so the clusters "
                      "expected are those of the placed list.")

    # Components by kind
    spares = {}
    unknown = []
    standard = []
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            raise InputError(f"component {name} is a {component['master']}, which no LEF file given has")
        if component["status"] in (None, "UNPLACED"):
            raise InputError(f"component {name} is not placed")
        match = SPARE_NAME.match(name)
        if match:
            if match.group(2) in expected:
                spares[name] = (match.group(1), match.group(2))
            else:
                unknown.append(name)
            continue
        if master["class"].startswith("CORE") and signal_pins(master):
            standard.append(name)
    for name in unknown:
        failures.append(f"extra: {name} ({design['components'][name]['master']}) is named as a spare but is no cell "
                        "of the plan's cluster")

    def centre(name):
        component = design["components"][name]
        macro = macros[component["master"]]
        width, height = tcl_round(macro["width"] * units), tcl_round(macro["height"] * units)
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return component["x"] + width / 2, component["y"] + height / 2

    def area(master_name):
        macro = macros[master_name]
        return tcl_round(macro["width"] * units) * tcl_round(macro["height"] * units) / scale

    # Connections of the spares
    pin_nets = collections.defaultdict(list)
    for net_name, net in list(design["nets"].items()) + [(name, {"pins": pins}) for name, pins in
                                                         design["special"].items()]:
        for instance, pin in net["pins"]:
            if instance in spares or instance == "*":
                pin_nets[(instance, pin)].append(net_name)

    def nets_of(instance, pin):
        return pin_nets.get((instance, pin), []) + pin_nets.get(("*", pin), [])

    # Spare inputs, outputs and use
    used = {}
    floating = []
    retied = []
    tie_faults = []
    flop_faults = []
    outputs_in_use = []
    input_count = 0
    for name, (index, suffix) in sorted(spares.items()):
        entry = expected[suffix]
        tie_net = f"spare_c{index}_{entry['tie']}"
        pins = signal_pins(macros[design["components"][name]["master"]])
        if entry["kind"] == "tie":
            if len(pins) != 1:
                raise InputError(f"tie master {entry['master']} has {len(pins)} signal pins, not one")
            pin = next(iter(pins))
            if nets_of(name, pin) != [tie_net]:
                tie_faults.append(f"{name} {pin} is on {' '.join(nets_of(name, pin)) or 'no net'}, not {tie_net}")
            continue
        reasons = []
        for pin, data in sorted(pins.items()):
            if data["direction"] not in ("INPUT", "OUTPUT"):
                raise InputError(f"pin {pin} of {entry['master']} has no input or output direction in the LEF")
            nets = nets_of(name, pin)
            if data["direction"] == "OUTPUT":
                if entry["kind"] == "flop":
                    if not nets:
                        flop_faults.append(f"{name} {pin} drives no net, so the flop is off its scan chain")
                elif nets:
                    outputs_in_use.append(f"{name} {pin} drives {' '.join(nets)}")
                    reasons.append(f"{pin} drives {' '.join(nets)}")
                continue
            input_count += 1
            tied = entry["kind"] != "flop" or pin == "D"
            if not nets:
                floating.append(f"{name} {pin} is on no net")
            elif len(nets) > 1:
                retied.append(f"{name} {pin} is on {len(nets)} nets ({' '.join(nets)})")
                reasons.append(f"{pin} on {' '.join(nets)}")
            elif tied and nets[0] != tie_net:
                retied.append(f"{name} {pin} is on {nets[0]}, not {tie_net}")
                reasons.append(f"{pin} on {nets[0]}")
        if reasons:
            used[name] = "; ".join(reasons)

    # Clusters
    clusters = collections.defaultdict(list)
    for name, (index, suffix) in spares.items():
        clusters[index].append(name)
    cluster_rows = []
    full = {}
    short = {}
    for index in sorted(clusters, key=int):
        members = clusters[index]
        present = [name for name in members if design["components"][name]["master"] ==
                   expected[spares[name][1]]["master"]]
        # The insertion leaves the flop out of clusters with no registers near, as the placed list shows
        needed = {suffix for suffix in expected if expected[suffix]["kind"] != "flop"
                  or f"spare_c{index}_{suffix}" in placed_list}
        present = [name for name in present if spares[name][1] in needed]
        points = [centre(name) for name in members]
        cx, cy = sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)
        in_use = [name for name in members if name in used]
        open_members = sorted({item.split()[0] for item in floating if item.split()[0] in members})
        if len(present) < len(needed):
            missing = sorted(needed - {spares[name][1] for name in present})
            state = f"short of {' '.join(missing)}"
            short[index] = f"{len(present)} of {len(needed)} cells, without {' '.join(missing)}"
        elif open_members:
            state = f"open input on {' '.join(open_members)}"
        elif in_use:
            state = f"in use ({len(in_use)})"
        else:
            state = "full"
            full[index] = (cx, cy)
        cluster_rows.append([f"spare_c{index}", um(cx), um(cy), f"{len(present)} of {len(needed)}", state])
    report.append("")
    report.append("Clusters")
    report.append("")
    report.append("A cluster's centre is the mean of its cells' centres, and it is full when it holds every cell of the "
                  "plan's mix with the plan's master, none of them in use or with an open input.")
    report.append("")
    if cluster_rows:
        report += table(cluster_rows, ["cluster", "centre x (um)", "centre y (um)", "cells", "state"])
    else:
        report.append("The DEF holds no spare cell.")

    # Spare count and area
    by_master = collections.Counter(design["components"][name]["master"] for name in spares)
    per_cluster = collections.Counter(entry["master"] for entry in expected.values())
    spare_area = sum(area(design["components"][name]["master"]) for name in spares)
    standard_area = sum(area(design["components"][name]["master"]) for name in standard)
    rows = [[master, str(per_cluster.get(master, 0)), f"{count:,}", f"{count * area(master):,.3f}"]
            for master, count in sorted(by_master.items())]
    rows.append(["total", str(cluster_size), f"{len(spares):,}", f"{spare_area:,.3f}"])
    report.append("")
    report.append("Spares by master")
    report.append("")
    report += table(rows, ["master", "per cluster", "in the DEF", "area (um2)"])
    share = 100 * spare_area / standard_area if standard_area else 0.0
    report.append("")
    report.append(f"The spares take {spare_area:,.3f} um2, {share:.2f}% of the level's {standard_area:,.3f} um2 of "
                  f"standard cells ({len(standard):,} cells). Standard cells are counted here as every placed cell of "
                  "a CORE class with a signal pin, other than the spares, by its LEF size: logic, registers, clock "
                  "tree, buffers and the design's own ties. Fill, decaps and taps have no signal pin and macros no "
                  "CORE class, so none of these is counted.")

    # Reach
    report.append("")
    report.append("Reach")
    report.append("")
    report.append("A cell's distance is the Manhattan distance from its centre to the centre of the nearest full "
                  "cluster, since a repair needs the whole mix at hand and not one spare of it.")
    reach = None
    if full and standard:
        centres = list(full.items())
        distances = []
        for name in standard:
            x, y = centre(name)
            distance, index = min((abs(x - kx) + abs(y - ky), index) for index, (kx, ky) in centres)
            distances.append((distance, name, index, x, y))
        distances.sort(reverse=True)
        reach = distances[0][0] / units
        beyond = sum(1 for distance, *_ in distances if distance / units > reach_um)
        distance, name, index, x, y = distances[0]
        report.append(f"The farthest standard cell is {name} at ({um(x)}, {um(y)}) um, {reach:.3f} um from "
                      f"spare_c{index}, against a reach of {reach_um:g} um{' (not judged in an ECO)' if args.eco else ''}. {beyond:,} of {len(standard):,} cells lie "
                      "beyond it.")
        report.append("")
        report += table([[name, um(x), um(y), f"{distance / units:.3f}", f"spare_c{index}"]
                         for distance, name, index, x, y in distances[:10]],
                        ["farthest cells", "x (um)", "y (um)", "distance (um)", "nearest full cluster"])
        if not args.eco and reach > reach_um:
            failures.append(f"reach: {name} lies {reach:.3f} um from the nearest full cluster spare_c{index}, "
                            f"over {reach_um:g} um ({beyond:,} cells beyond)")
    else:
        report.append("There is no full cluster, so no reach can be measured.")
        if not args.eco:
            failures.append("reach: no full cluster to measure the reach from")

    # Inputs and ties
    report.append("")
    report.append("Spare inputs and ties")
    report.append("")
    gates = sum(1 for _, suffix in spares.values() if expected[suffix]["kind"] != "tie")
    report.append(f"{input_count:,} inputs of {gates:,} spare gates and flops were read. Every gate input and each flop's D must be on its cluster's tie "
                  "net, and the flop's CLK, SE and SI on some net (their sources are not traced). Gate outputs must "
                  "drive no net, the flop's QN a net of its scan chain.")
    findings = [f"no net: {item}" for item in floating] + [f"retied: {item}" for item in retied] \
        + [f"tie: {item}" for item in tie_faults] + [f"output: {item}" for item in outputs_in_use] \
        + [f"flop: {item}" for item in flop_faults]
    if not spares:
        report.append("The DEF holds no spare to read.")
    else:
        report += [f"  {item}" for item in findings] or ["No spare input is open or retied, and every tie drives its net."]
    failures += [f"open input: {item}" for item in floating]
    failures += [f"tie: {item}" for item in tie_faults]
    failures += [f"flop: {item}" for item in flop_faults]
    if not args.eco:
        failures += [f"retied input: {item}" for item in retied]
        failures += [f"spare output: {item}" for item in outputs_in_use]

    # Spares in use
    if args.eco:
        report.append("")
        report.append("Spares in use")
        report.append("")
        report.append("A spare is in use when an input is on a net other than its tie net or a gate output drives a net.")
        report.append("")
        if used:
            report += table([[name, design["components"][name]["master"], reason] for name, reason in sorted(used.items())],
                            ["spare", "master", "connections"])
        else:
            report.append("No spare is in use.")

    # Against the placed list
    report.append("")
    report.append("Against the placed list")
    report.append("")
    try:
        placed = read_placed(args.placed)
    except (InputError, OSError) as error:
        placed = None
        failures.append(f"placed list: {error}")
        report.append("The placed list could not be read, so no spare was compared with it.")
    changes = []
    if placed is not None:
        for name, was in sorted(placed.items()):
            now = design["components"].get(name)
            if now is None:
                changes.append(f"{name} is missing")
                continue
            if now["master"] != was["master"]:
                changes.append(f"{name} is now {now['master']}, placed as {was['master']}")
            if (now["x"], now["y"]) != (was["x"], was["y"]):
                changes.append(f"{name} moved from ({um(was['x'])}, {um(was['y'])}) to ({um(now['x'])}, "
                               f"{um(now['y'])}) um")
            if now["orient"] != was["orient"]:
                changes.append(f"{name} turned from {was['orient']} to {now['orient']}")
            if now["status"] != "FIXED":
                changes.append(f"{name} is {now['status']}, no longer held FIXED")
        for name in sorted(spares):
            if name not in placed:
                changes.append(f"{name} is not in the placed list")
        report.append(f"{len(placed):,} spares were listed at placement; the DEF holds {len(spares) + len(unknown):,}. "
                      "Places are compared in database units, which the DEF keeps.")
        report += [f"  {item}" for item in changes] or ["No spare is missing, resized, moved or turned."]
        failures += [f"changed: {item}" for item in changes]

    # Cluster count
    report.append("")
    report.append("Cluster count")
    report.append("")
    found = set(clusters)
    if base:
        sites, core = grid_sites(design, plan["levels"][design["name"]], cluster_width)
        dense = plan["dense"].get(design["name"], [])
        wanted = sites + len(dense)
        source = f"the plan's grid gives {wanted}"
        report.append(f"The plan's grid, laid as the insertion script does over the rows' extent ({um(core[0])}, "
                      f"{um(core[1])}) to ({um(core[2])}, {um(core[3])}) um, gives {sites} clusters, and the plan adds "
                      f"{len(dense)} dense ones: {wanted} in all.")
        plain_names = {name.replace("\\", "") for name in design["components"]}
        for prefix in dense:
            if not any(name.startswith(prefix) for name in plain_names):
                report.append(f"  No cell begins with {prefix}, whose dense cluster the plan asks for.")
    elif placed is not None:
        wanted = len({SPARE_NAME.match(name).group(1) for name in placed})
        source = f"the placed list holds {wanted}"
        report.append(f"The placed list holds {wanted} clusters.")
    else:
        wanted = None
    if wanted is None and not found:
        failures.append("clusters: none in the DEF")
    if wanted is not None:
        report.append(f"The DEF holds {len(found)}.")
        if len(found) != wanted:
            failures.append(f"clusters: {len(found)} in the DEF, {source}")
        if placed is not None:
            listed = {SPARE_NAME.match(name).group(1) for name in placed}
            for index in sorted(listed - found, key=int):
                failures.append(f"cluster spare_c{index}: none of its {cluster_size} cells is in the DEF")
    for index, state in short.items():
        failures.append(f"cluster spare_c{index}: {state}")

    # Not seen
    report.append("")
    report.append("Not seen")
    report.append("")
    if design["properties"]:
        lost = [name for name, (_, suffix) in spares.items() if expected[suffix]["kind"] not in ("tie", "flop")
                and not any("dont_touch" in key.lower() for key in design["components"][name]["properties"])]
        report.append(f"{design['properties']:,} components carry properties; {len(lost):,} spare gates carry no "
                      "dont_touch among them.")
    else:
        report.append("The DEF carries no component properties, so whether a spare kept dont_touch cannot be seen "
                      "here: only the database holds it.")
    report.append("Nets are read by name and connection only. The flop's clock and scan enable are not traced back "
                  "to their ports, and wires are not read.")

    reach_text = f"farthest cell {reach:.3f} um from a full cluster" if reach is not None else "no reach"
    return (f"{args.level}: {len(found)} clusters ({len(full)} full), {len(spares):,} spares, {spare_area:,.3f} um2 "
            f"({share:.2f}% of standard cells), {reach_text} (reach {reach_um:g} um"
            f"{', not judged' if args.eco else ''}), {len(floating)} open and {len(retied)} retied inputs, "
            f"{len(used)} in use, {len(changes)} changed")


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    line = "  ".join("=" * width for width in widths)
    out = [line, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), line]
    out += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    out.append(line)
    return out


if __name__ == "__main__":
    main()
