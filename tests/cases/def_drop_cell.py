#!/usr/bin/env python3
"""Copy of a DEF without the first component of a given cell, with the section count lowered."""

import re
import sys

source, target, cell = sys.argv[1:4]
dropped = None
with open(source) as infile, open(target, "w") as outfile:
    for line in infile:
        match = re.match(r"COMPONENTS (\d+) ;", line)
        if match:
            line = f"COMPONENTS {int(match.group(1)) - 1} ;\n"
        elif dropped is None and re.match(rf"\s*- \S+ {cell}_ASAP7_75t_\w+ .*;\s*$", line):
            dropped = line.split()[1]
            continue
        outfile.write(line)
if dropped is None:
    sys.exit(f"No single-line component of {cell} in {source}")
print(f"Dropped {dropped}")
