#!/usr/bin/env python3
"""Hold of the endpoints that the top's global route repair buffered: global-route estimates
against extracted wires, without the repair's buffers and with them."""

import argparse
import collections
import math
import statistics
import sys

from hold_buffers import InputError, plain, read_inventory, read_timing, table, top_group

BINS = [(-1e9, -50), (-50, -30), (-30, -20), (-20, -10), (-10, -5), (-5, 0), (0, 5), (5, 10), (10, 1e9)]


def bin_name(low, high):
    if low < -1e8:
        return f"under {high}"
    if high > 1e8:
        return f"{low} and over"
    return f"{low} to {high}"


def quantiles(values):
    values = sorted(values)
    count = len(values)
    return [values[round(share * (count - 1))] for share in (0.0, 0.1, 0.25, 0.5, 0.75, 0.9, 1.0)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--inventory", required=True, help="hold buffer inventory of the global route database")
    parser.add_argument("--global-before", required=True, help="hold table on estimates before the hold repair")
    parser.add_argument("--extracted-before", required=True,
                        help="hold table on extracted wires of the same netlist, routed")
    parser.add_argument("--global-after", required=True, help="hold table of the flow's global route database")
    parser.add_argument("--extracted-after", required=True, help="hold table of the flow's routed database")
    parser.add_argument("--margin", type=float, default=3.0, help="hold margin of the repair, ps")
    parser.add_argument("--source", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    _, endpoints = read_inventory(args.inventory)
    clocks = {name: {} for name in ("global", "extracted")}
    before = {"global": read_timing(args.global_before, clocks["global"]),
              "extracted": read_timing(args.extracted_before, clocks["extracted"])}
    after = {"global": read_timing(args.global_after), "extracted": read_timing(args.extracted_after)}
    names = set(before["global"])
    for table_paths in list(before.values()) + list(after.values()):
        if set(table_paths) != names:
            raise InputError("the hold tables do not list the same endpoints")
    unknown = [name for name in names if name not in endpoints]
    if unknown:
        raise InputError(f"{unknown[0]} is not an endpoint of {args.inventory}")
    pins = sorted(name for name in names if all(view[name] for view in list(before.values()) + list(after.values())))
    if not pins:
        raise InputError("no endpoint has a hold path in every view")

    def difference(views, pin, key="slack"):
        return views["global"][pin][key] - views["extracted"][pin][key]

    report = [f"Hold at the fast corner of the endpoints buffered by the top's global route repair"
              f"{' in ' + args.source if args.source else ''}", ""]
    report.append(f"{len(pins):,} endpoints with a hold path in all four views, of {len(names):,}. Differences are "
                  "estimate less extracted, in ps: below 0 the estimate is pessimistic for hold.")
    report.append("")

    # Distribution
    rows = []
    for low, high in BINS:
        rows.append([bin_name(low, high),
                     sum(1 for pin in pins if low <= difference(before, pin) < high),
                     sum(1 for pin in pins if low <= difference(after, pin) < high)])
    report += table(rows, ["slack difference (ps)", "without the repair's buffers", "with them"])
    report.append("")
    rows = []
    for label, views in (("without the buffers", before), ("with the buffers", after)):
        for key, text in (("slack", "slack"), ("required", "required time"), ("arrival", "data arrival")):
            rows.append([label, text] + [f"{value:.1f}" for value in
                                          quantiles([difference(views, pin, key) for pin in pins])])
    report += table(rows, ["view", "estimate less extracted", "min", "10%", "25%", "median", "75%", "90%",
                           "max"])
    report.append("")

    # By group
    groups = collections.defaultdict(list)
    for pin in pins:
        groups[top_group(pin, endpoints[pin])].append(pin)
    rows = []
    for group, members in sorted(groups.items(), key=lambda item: statistics.median(
            difference(before, pin) for pin in item[1])):
        short_global = [pin for pin in members if before["global"][pin]["slack"] < args.margin]
        short_extracted = [pin for pin in members if before["extracted"][pin]["slack"] < args.margin]
        rows.append([group, len(members), len(short_global), len(short_extracted),
                     f"{sum(args.margin - before['global'][pin]['slack'] for pin in short_global):,.0f}",
                     f"{sum(args.margin - before['extracted'][pin]['slack'] for pin in short_extracted):,.0f}",
                     f"{statistics.median(difference(before, pin) for pin in members):.1f}",
                     f"{statistics.median(difference(before, pin, 'required') for pin in members):.1f}",
                     f"{statistics.median(difference(before, pin, 'arrival') for pin in members):.1f}",
                     f"{statistics.median(after['extracted'][pin]['slack'] for pin in members):.1f}"])
    short_global = [pin for pin in pins if before["global"][pin]["slack"] < args.margin]
    short_extracted = [pin for pin in pins if before["extracted"][pin]["slack"] < args.margin]
    rows.append(["all", len(pins), len(short_global), len(short_extracted),
                 f"{sum(args.margin - before['global'][pin]['slack'] for pin in short_global):,.0f}",
                 f"{sum(args.margin - before['extracted'][pin]['slack'] for pin in short_extracted):,.0f}",
                 f"{statistics.median(difference(before, pin) for pin in pins):.1f}",
                 f"{statistics.median(difference(before, pin, 'required') for pin in pins):.1f}",
                 f"{statistics.median(difference(before, pin, 'arrival') for pin in pins):.1f}",
                 f"{statistics.median(after['extracted'][pin]['slack'] for pin in pins):.1f}"])
    report.append(f"By endpoint group, without the repair's buffers unless said. Short: under the {args.margin:g} ps "
                  "margin; deficit: the sum of what is short of it, in ps. Medians of the differences.")
    report.append("")
    report += table(rows, ["group", "endpoints", "short, estimate", "short, extracted", "deficit, estimate",
                           "deficit, extracted", "slack diff.", "required diff.", "arrival diff.",
                           "extracted slack with buffers"])
    report.append("")

    # Over-buffering: buffers on the failing endpoints' paths and what extracted wires left in hand
    buffered = [pin for pin in short_global if after["extracted"][pin]["hold_cells"]]
    if buffered:
        per_cell = sum(after["extracted"][pin]["hold_delay"] for pin in buffered) / sum(
            after["extracted"][pin]["hold_cells"] for pin in buffered)
        spare = sum(max(0.0, after["extracted"][pin]["slack"] - args.margin) / per_cell for pin in buffered)
        needed = {view: sum(math.ceil((args.margin - before[view][pin]["slack"]) / per_cell)
                            for pin in pins if before[view][pin]["slack"] < args.margin)
                  for view in ("global", "extracted")}
        report.append(f"Endpoints short on the estimate with hold buffers on their routed path: {len(buffered):,}; "
                      f"a hold cell there adds {per_cell:.1f} ps on extracted wires, and their slack above the "
                      f"margin on extracted wires is worth {spare:,.0f} cells on their own paths. At that delay, "
                      f"one chain for each short endpoint would take {needed['global']:,} cells on the estimate "
                      f"and {needed['extracted']:,} on extracted wires.")
        report.append("")

    # Clock wires
    common = sorted(set(clocks["global"]) & set(clocks["extracted"]))
    if common:
        total_global = sum(clocks["global"][net] for net in common)
        total_extracted = sum(clocks["extracted"][net] for net in common)
        ratios = [clocks["global"][net] / clocks["extracted"][net] for net in common if clocks["extracted"][net] > 0]
        report.append(f"Clock nets in both views: {len(common):,}; wire capacitance {total_global:,.1f} fF on the "
                      f"estimate and {total_extracted:,.1f} fF extracted (ratio {total_global / total_extracted:.2f}, "
                      f"median net {statistics.median(ratios):.2f}).")
        report.append("")
        rows = [[net, f"{clocks['global'][net]:.1f}", f"{clocks['extracted'][net]:.1f}"]
                for net in sorted(common, key=lambda net: clocks["extracted"][net] - clocks["global"][net])[:12]]
        report += table(rows, ["clock net", "estimate (fF)", "extracted (fF)"])

    with open(args.out, "w") as file:
        file.write("\n".join(report) + "\n")
    print(f"{len(pins):,} endpoints: median estimate less extracted {statistics.median(difference(before, pin) for pin in pins):.1f} ps "
          f"without the buffers; short on the estimate {len(short_global):,}, on extracted wires "
          f"{len(short_extracted):,}; report in {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError, ValueError) as error:
        print(f"hold_estimates: {error}", file=sys.stderr)
        sys.exit(1)
