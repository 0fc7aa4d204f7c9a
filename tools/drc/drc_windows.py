#!/usr/bin/env python3
"""Windows that the sign-off's sampled DRC judged in one or more runs, from each run's drc/window*.gds.

    drc_windows.py LABEL=RUN_FOLDER [LABEL=RUN_FOLDER ...]

RUN_FOLDER is a sign-off output folder (the --out of the run, holding drc/). Prints, for each run,
the number of windows, the markers judged (from report.json) and each window's centre in whole
microns, then
how many distinct windows the runs judged together. A folder without windows or without a DRC entry
in its report.json stops the script with an error. Needs the klayout Python module.
"""
import glob
import json
import os
import sys

import klayout.db as db


def windows(folder):
    paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")),
                   key=lambda path: int(os.path.basename(path)[6:-4]))
    if not paths:
        raise ValueError(f"{folder}: no drc/window*.gds")
    boxes = []
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        if top is None:
            raise ValueError(f"{path}: no top cell")
        die = top.dbbox()
        # A window keeps whole the shapes that cross it, and the die boundary, so it is named by the
        # centre of the median of its layers' extents, leaving out those that span half the die or
        # more. The same window gives the same centre in every draw.
        extents = []
        for index in layout.layer_indexes():
            extent = top.dbbox_per_layer(index)
            if extent.empty() or extent.width() >= die.width() / 2 or extent.height() >= die.height() / 2:
                continue
            extents.append(extent)
        if not extents:
            raise ValueError(f"{path}: no window found among its layers")

        def median(values):
            values = sorted(values)
            return values[len(values) // 2]

        window = db.DBox(median(e.left for e in extents), median(e.bottom for e in extents),
                         median(e.right for e in extents), median(e.top for e in extents))
        boxes.append((round(window.center().x), round(window.center().y)))
    return boxes


def judged(folder):
    with open(os.path.join(folder, "report.json")) as handle:
        report = json.load(handle)
    check = report["checks"].get("drc")
    if check is None:
        raise ValueError(f"{folder}: report.json has no drc check")
    figures = check["figures"]
    return check["status"], figures["drc_violations"]["value"], figures["drc_stock_markers"]["value"]


def main(arguments):
    if not arguments or any("=" not in argument for argument in arguments):
        sys.exit(__doc__)
    union = set()
    for argument in arguments:
        label, folder = argument.split("=", 1)
        boxes = windows(folder)
        status, violations, stock = judged(folder)
        new = len(set(boxes) - union)
        union |= set(boxes)
        print(f"{label}: {status}, {len(boxes)} windows ({new} not judged by the runs before it), "
              f"{violations} violations, {stock} stock markers not judged")
        print("  window centres (um): " + " ".join("%d,%d" % box for box in boxes))
    print(f"together: {len(union)} distinct windows")


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"drc_windows: {error}")
