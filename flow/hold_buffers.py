#!/usr/bin/env python3
"""Hold buffers of one level by the stage that added them and the endpoint group they protect."""

import argparse
import collections
import re
import sys


class InputError(Exception):
    pass


def fields(line, path, number, count):
    parts = line.rstrip("\n").split("\t")
    if len(parts) != count:
        raise InputError(f"{path}:{number}: expected {count} fields, found {len(parts)}: {line.strip()}")
    return parts


def read_inventory(path):
    """Buffers and endpoints of one database, as report_hold_buffers.tcl writes them."""
    buffers = {}
    endpoints = {}
    cuts = []
    total = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            tag = line.split("\t", 1)[0]
            if tag == "database":
                fields(line, path, number, 3)
            elif tag == "buffer":
                _, name, master, x, y, first, reached = fields(line, path, number, 7)
                buffers[name] = {"master": master, "x": float(x), "y": float(y), "first": first,
                                 "endpoints": reached.split()}
            elif tag == "endpoint":
                _, pin, kind, domain, master, direct, start = fields(line, path, number, 7)
                endpoints[pin] = {"kind": kind, "domain": domain, "master": master, "direct": int(direct),
                                  "start": start}
            elif tag == "cut":
                cuts.append(fields(line, path, number, 2)[1])
            elif tag == "total":
                total = tuple(int(value) for value in fields(line, path, number, 3)[1:])
            else:
                raise InputError(f"{path}:{number}: unread line: {line.strip()}")
    if total is None:
        raise InputError(f"{path}: no total line, so the inventory is incomplete")
    if total != (len(buffers), len(endpoints) + len(cuts)):
        raise InputError(f"{path}: total line says {total}, the file holds {len(buffers)} buffers "
                         f"and {len(endpoints) + len(cuts)} endpoints")
    for name, buffer in buffers.items():
        missing = [pin for pin in buffer["endpoints"] if pin not in endpoints and pin not in cuts]
        if missing:
            raise InputError(f"{path}: buffer {name} reaches {missing[0]}, which has no endpoint line")
    return buffers, endpoints


def read_timing(path, clock_nets=None):
    """Hold paths of endpoints, as hold_slack_table.tcl writes them, and the wire capacitance of
    each clock net in fF."""
    paths = {}
    clock_nets = {} if clock_nets is None else clock_nets
    with open(path) as file:
        lines = list(enumerate(file, 1))
    if not lines or not lines[0][1].startswith("view\t"):
        raise InputError(f"{path}: no view line")
    total = None
    for number, line in lines[1:]:
        tag = line.split("\t", 1)[0]
        if tag == "path":
            _, pin, slack, arrival, required, start, start_arrival, cells, delay = fields(line, path, number, 9)
            paths[pin] = {"slack": float(slack), "arrival": float(arrival), "required": float(required),
                          "start": start, "start_arrival": float(start_arrival), "hold_cells": int(cells),
                          "hold_delay": float(delay)}
        elif tag == "unconstrained":
            paths[fields(line, path, number, 2)[1]] = None
        elif tag == "clock_net":
            _, net, capacitance = fields(line, path, number, 3)
            clock_nets[net] = float(capacitance)
        elif tag == "total":
            total = int(fields(line, path, number, 3)[1])
        else:
            raise InputError(f"{path}:{number}: unread line: {line.strip()}")
    if total is None or total != len(paths):
        raise InputError(f"{path}: the total line does not match the {len(paths)} paths read")
    return paths


STAGES = {"floorplan": "floorplan", "place": "placement", "cts": "CTS repair", "grt": "GRT repair",
          "route": "detailed route", "repair": "routed repair", "eco": "limits ECO", "final": "final"}


def plain(name):
    return name.replace("\\", "")


TOP_GROUPS = ["candidate skids", "other intake", "merger", "slice link", "coalescer and launcher",
              "result arbiter", "registers", "AXI", "slice input pins", "output ports", "register files",
              "resets and divider"]
TOP_MODULES = [("u_intake.port_", "candidate skids"), ("u_intake.", "other intake"), ("u_merger.", "merger"),
               ("u_slice_link.", "slice link"), ("u_coalescer.", "coalescer and launcher"),
               ("u_result_arbiter.", "result arbiter"), ("u_registers.", "registers")]


def top_group(pin, endpoint):
    name = plain(pin)
    if endpoint["kind"] == "port":
        return "output ports"
    if endpoint["kind"] == "block":
        return "slice input pins"
    if endpoint["kind"] == "macro" or (endpoint["kind"] == "gate" and ".u_clock_gates." in name):
        return "register files"
    if endpoint["domain"] == "axi" or name.startswith("u_axi_reset."):
        return "AXI"
    for prefix, group in TOP_MODULES:
        if name.startswith(prefix):
            return group
    return "resets and divider"


def slice_group(pin, endpoint):
    name = plain(pin)
    if endpoint["kind"] == "port":
        return "output ports"
    if endpoint["kind"] == "macro":
        return "register files"
    if "." not in name.split("/")[0]:
        return "hau_slice own registers"
    return name.split(".")[0]


def buffer_group(buffer, endpoints, group_of):
    """The group that most of a buffer's endpoints belong to; ties go to the first endpoint's."""
    groups = [group_of(pin, endpoints[pin]) for pin in buffer["endpoints"] if pin in endpoints]
    if not groups:
        return "cone cut", False
    counts = collections.Counter(groups)
    best = max(counts.values())
    group = next(group for group in groups if counts[group] == best)
    return group, len(counts) > 1


def cause(pin, endpoint, path):
    """A short cause for an endpoint's hold buffers, from its worst hold path on the final wires."""
    if path is None:
        return "no hold check on the final database"
    if path["hold_cells"] == 0:
        return f"buffers on other inputs: its worst hold path, from {plain(path['start'])}, carries none"
    start = plain(path["start"])
    launch = path["start_arrival"]
    need = path["required"]
    own = path["arrival"] - launch - path["hold_delay"]
    numbers = f"start {launch:.0f} ps, data {own:.0f} ps without the buffers, required {need:.0f} ps"
    if plain(pin).endswith("/SI"):
        kind = "scan shift path"
    elif "/" not in start:
        kind = "input port with min delay at the mean clock vs late capture clock"
    elif re.match(r"u_slice\d/", start):
        kind = "slice output (boundary) vs late capture clock"
    elif endpoint["kind"] == "block":
        kind = "slice input pin (boundary)"
    elif endpoint["kind"] == "macro":
        kind = "register file pin"
    else:
        kind = "register to register, capture clock late"
    return f"{kind}: {start}, {numbers}"


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    line = "  ".join("=" * width for width in widths)
    out = [line, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), line]
    for row in rows:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["hau_top", "hau_slice"])
    parser.add_argument("--stage", action="append", required=True, metavar="LABEL=INVENTORY",
                        help="inventory of each stage's database, in flow order")
    parser.add_argument("--timing", help="hold paths of the final database's endpoints")
    parser.add_argument("--limit", type=int, default=4, help="endpoints with more buffers than this are listed")
    parser.add_argument("--endpoints-of", metavar="LABEL", help="stage whose new buffers' endpoints are written")
    parser.add_argument("--endpoints-out", help="file for those endpoints, one a line")
    parser.add_argument("--final-endpoints-out", help="file for every endpoint of the final database")
    parser.add_argument("--source", default="", help="build the inventories came from, for the title")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    stages = []
    for entry in args.stage:
        label, _, path = entry.partition("=")
        if not path:
            raise InputError(f"--stage {entry} has no inventory")
        stages.append((STAGES.get(label, label), *read_inventory(path)))
    group_of = top_group if args.level == "hau_top" else slice_group
    groups = TOP_GROUPS if args.level == "hau_top" else []

    # Stage that added each buffer, stage that removed it, and its group where it was last seen. A
    # name that a later stage uses again is another buffer.
    added = {}
    removed = collections.Counter()
    last_seen = {}
    alive = {}
    for label, buffers, endpoints in stages:
        for name in set(alive) - set(buffers):
            removed[label] += 1
            del alive[name]
        for name in buffers:
            if name not in alive:
                alive[name] = (name, label)
                added[alive[name]] = label
            last_seen[alive[name]] = (buffers[name], endpoints)
    final_label, final_buffers, final_endpoints = stages[-1]
    final_keys = {alive[name]: name for name in final_buffers}

    group_stage = collections.Counter()
    group_final = collections.Counter()
    mixed = 0
    for key, (buffer, endpoints) in last_seen.items():
        group, several = buffer_group(buffer, endpoints, group_of)
        group_stage[group, added[key]] += 1
        if key in final_keys:
            group_final[group] += 1
            mixed += several
        if group not in groups:
            groups.append(group)
    if args.level == "hau_slice":
        groups.sort()

    labels = [label for label, _, _ in stages]
    shown = labels[:-1]
    header = ["endpoint group"] + shown + [f"in {final_label}"]
    rows = []
    for group in groups:
        counts = [group_stage[group, label] for label in shown]
        if any(counts) or group_final[group] or args.level == "hau_top":
            rows.append([group] + [f"{count:,}" for count in counts] + [f"{group_final[group]:,}"])
    rows.append(["added"] + [f"{sum(group_stage[group, label] for group in groups):,}" for label in shown]
                + [f"{len(final_buffers):,}"])
    if sum(group_stage[group, labels[-1]] for group in groups):
        rows[-1][-1] += f" ({sum(group_stage[group, labels[-1]] for group in groups):,} new)"
    rows.append(["removed"] + [f"{removed[label]:,}" for label in labels])

    report = [f"Hold buffers of {args.level}{' in ' + args.source if args.source else ''}", ""]
    report.append("Added at each stage, by the endpoint group of the database where each was last seen")
    report.append("")
    report += table(rows, header)
    report.append("")
    report.append(f"{mixed:,} buffers of {final_label} reach endpoints of more than one group and are counted "
                  "with the group of most of them.")

    # Buffers per final endpoint: every hold buffer whose cone reaches it
    per_endpoint = collections.defaultdict(list)
    for name, buffer in final_buffers.items():
        for pin in buffer["endpoints"]:
            per_endpoint[pin].append(name)
    timing = read_timing(args.timing) if args.timing else {}
    if args.timing:
        missing = [pin for pin, names in per_endpoint.items() if len(names) > args.limit and pin not in timing]
        if missing:
            raise InputError(f"{args.timing}: no hold path for {missing[0]} and {len(missing) - 1} more")
    heavy = sorted((pin for pin, names in per_endpoint.items() if len(names) > args.limit),
                   key=lambda pin: (group_of(pin, final_endpoints[pin]), -len(per_endpoint[pin]), plain(pin)))
    report.append("")
    report.append(f"Endpoints of {final_label} behind more than {args.limit} hold buffers: {len(heavy):,} "
                  f"of {len(final_endpoints):,}. A buffer counts for every endpoint in its fanout cone; own "
                  "buffers reach this endpoint alone, and on path counts those on its worst hold path at the "
                  "fast corner.")
    by_group = collections.Counter(group_of(pin, final_endpoints[pin]) for pin in heavy)
    by_cause = collections.Counter()
    rows = []
    for pin in heavy:
        endpoint = final_endpoints[pin]
        names = per_endpoint[pin]
        split = collections.Counter(added[alive[name]] for name in names)
        stage_text = " ".join(f"{label} {split[label]}" for label in labels if split[label])
        text = cause(pin, endpoint, timing.get(pin)) if args.timing else ""
        by_cause[text.split(":")[0]] += 1
        path = timing.get(pin)
        own = sum(1 for name in names if len(final_buffers[name]["endpoints"]) == 1)
        rows.append([plain(pin), group_of(pin, endpoint), len(names), own,
                     path["hold_cells"] if path else "-", f"{path['slack']:.1f}" if path else "-",
                     stage_text, text])
    if heavy:
        report.append("")
        report += table([[group, f"{count:,}"] for group, count in sorted(by_group.items())],
                        ["group", "endpoints"])
        if args.timing:
            report.append("")
            report += table([[text, f"{count:,}"] for text, count in by_cause.most_common()],
                            ["cause", "endpoints"])
        report.append("")
        report += table(rows, ["endpoint", "group", "buffers", "own", "on path", "final slack (ps)",
                                "added at", "cause"])

    with open(args.out, "w") as file:
        file.write("\n".join(report) + "\n")

    if args.endpoints_of:
        if STAGES.get(args.endpoints_of, args.endpoints_of) not in labels:
            raise InputError(f"--endpoints-of {args.endpoints_of} names no stage")
        pins = set()
        for key, stage in added.items():
            if stage == STAGES.get(args.endpoints_of, args.endpoints_of):
                buffer, endpoints = last_seen[key]
                pins.update(pin for pin in buffer["endpoints"] if pin in endpoints)
        with open(args.endpoints_out, "w") as file:
            file.write("".join(f"{pin}\n" for pin in sorted(pins)))
    if args.final_endpoints_out:
        with open(args.final_endpoints_out, "w") as file:
            file.write("".join(f"{pin}\n" for pin in sorted(final_endpoints)))
    print(f"{args.level}: {len(final_buffers):,} hold buffers in {final_label}, {len(heavy):,} endpoints behind "
          f"more than {args.limit}; report in {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError, ValueError) as error:
        print(f"hold_buffers: {error}", file=sys.stderr)
        sys.exit(1)
