#!/usr/bin/env python3
"""Design file of the metal-only change: design.json with the patched files in their copies."""
import json
import re
import sys

design_path, sources, *rest = sys.argv[1:]
patches = [name for name in rest if name.endswith(".patch")]
plusargs = [name for name in rest if not name.endswith(".patch")]

patched = set()
for patch in patches:
    for line in open(patch):
        match = re.match(r"\+\+\+ b/(\S+)", line)
        if match:
            patched.add(match.group(1))
if not patched:
    sys.exit("no patched file found in " + " ".join(patches))

design = json.load(open(design_path))
moved = set()


def place(name):
    if name in patched:
        moved.add(name)
        return sources + "/" + name
    return name


design["files"] = [place(name) for name in design["files"]]
design["bench"]["files"] = [place(name) for name in design["bench"]["files"]]
design["bench"]["plusargs"] += plusargs
if moved != patched:
    sys.exit("patched files that the design does not list: " + " ".join(sorted(patched - moved)))
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
