#!/usr/bin/env python3
"""Static IR drop of a slice and of one top outline added per rail, from their sign-off reports."""

import argparse
import hashlib
import json
import os
import re
import sys

# The specification's limit on each rail, which the slice's and the top's shares add up to
TOTAL_LIMIT_PERCENT = 3.0
RAILS = ("VDD", "VSS")
DROP = re.compile(r"^(\d+(?:\.\d+)?) % \(at most (\d+(?:\.\d+)?)\), (\d+(?:\.\d+)?) mV at (.+)$")


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_drops(path, name, layout):
    """Drop per rail of one level's report, and the faults that keep it from counting"""
    try:
        with open(path) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        return {}, [f"{name}: report not readable: {error}"]
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        return {}, [f"{name}: {path} is not a sign-off report"]
    problems = []
    if report.get("name") != name:
        problems.append(f"{name}: {path} is the report of {report.get('name')!r}")

    # Only a full run counts, and a failing or open full run still holds a complete drop analysis
    if report.get("not_run") != []:
        problems.append(f"{name}: not a full run, not run: {' '.join(report.get('not_run') or ['(no list)'])}")
    if report.get("verdict") not in ("PASS", "FAIL", "OPEN"):
        problems.append(f"{name}: verdict {report.get('verdict')!r} is not that of a full run")

    # The report must be of the layout on disk
    if layout:
        inputs = {os.path.realpath(key): value for key, value in (report.get("inputs") or {}).items()}
        try:
            current = file_hash(layout)
        except OSError as error:
            current = None
            problems.append(f"{name}: layout not readable: {error}")
        if current and os.path.realpath(layout) not in inputs:
            problems.append(f"{name}: the report does not list {layout} among its inputs")
        elif current and inputs[os.path.realpath(layout)] != current:
            problems.append(f"{name}: the report is of another {layout} than the one on disk")

    ir_check = report["checks"].get("ir")
    if not isinstance(ir_check, dict):
        return {}, problems + [f"{name}: no ir check in {path}"]
    items = {item.get("name"): item for item in ir_check.get("items", []) if isinstance(item, dict)}
    drops = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            problems.append(f"{name}: the ir check has no drop/{rail}")
            continue
        match = DROP.match(str(item.get("text", "")))
        if not match:
            problems.append(f"{name}: drop/{rail} unparsed: {item.get('text')!r}")
            continue
        percent, share, millivolts, place = match.groups()
        drops[rail] = (float(percent), float(share), float(millivolts), place, item.get("status"))
    return drops, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slice_report")
    parser.add_argument("top_report")
    parser.add_argument("--outline", default="hau_top", help="name of the top outline's sign-off")
    parser.add_argument("--slice-layout", help="DEF that the slice's report must be of")
    parser.add_argument("--top-layout", help="DEF that the top's report must be of")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = [f"IR split of hau_slice and {arguments.outline}",
             f"slice  {arguments.slice_report}",
             f"top    {arguments.top_report}"]
    failures = []
    notes = []
    levels = {}
    for name, path, layout in (("hau_slice", arguments.slice_report, arguments.slice_layout),
                               (arguments.outline, arguments.top_report, arguments.top_layout)):
        drops, problems = read_drops(path, name, layout)
        levels[name] = drops
        failures.extend(problems)

    # Sum per rail
    if all(len(drops) == len(RAILS) for drops in levels.values()):
        slice_drops = levels["hau_slice"]
        top_drops = levels[arguments.outline]
        lines.append("")
        lines.append(f"{'rail':<6}{'slice %':>10}{'top %':>10}{'sum %':>10}{'slice mV':>10}{'top mV':>10}{'sum mV':>10}"
                     f"{'limit %':>9}")
        for rail in RAILS:
            slice_percent, slice_share, slice_mv, _, _ = slice_drops[rail]
            top_percent, top_share, top_mv, _, _ = top_drops[rail]
            total = slice_percent + top_percent
            lines.append(f"{rail:<6}{slice_percent:>10.3f}{top_percent:>10.3f}{total:>10.3f}{slice_mv:>10.2f}"
                         f"{top_mv:>10.2f}{slice_mv + top_mv:>10.2f}{TOTAL_LIMIT_PERCENT:>9.1f}")
            if total > TOTAL_LIMIT_PERCENT:
                failures.append(f"{rail}: slice {slice_percent:.3f}% + top {top_percent:.3f}% = {total:.3f}%, "
                                f"over {TOTAL_LIMIT_PERCENT:g}%")
            if slice_share + top_share > TOTAL_LIMIT_PERCENT:
                failures.append(f"{rail}: the shares of {slice_share:g}% and {top_share:g}% add up to more than "
                                f"{TOTAL_LIMIT_PERCENT:g}%")
            for name, (percent, share, _, place, status) in (("hau_slice", slice_drops[rail]),
                                                              (arguments.outline, top_drops[rail])):
                if percent > share:
                    notes.append(f"note: {name} {rail} at {percent:.3f}% is over its share of {share:g}% "
                                 f"(sign-off status {status}), at {place}")

    lines.extend(notes)
    lines.append("")
    for failure in failures:
        lines.append("IR SPLIT FAIL: " + failure)
    if not failures:
        lines.append(f"IR SPLIT PASS: every rail within {TOTAL_LIMIT_PERCENT:g}% over slice and top")
    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as output:
        output.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
