#!/usr/bin/env python3
"""Copies a DEF with one spare gate input taken off its tie net: spare_open_input.py IN OUT [INSTANCE PIN]."""

import re
import sys

source, target = sys.argv[1:3]
instance, pin = sys.argv[3:5] if len(sys.argv) > 4 else ("spare_c005_nand20", "B")
connection = re.compile(r"\( %s %s \) ?" % (re.escape(instance), re.escape(pin)))
section = None
removed = 0
with open(source) as infile, open(target, "w") as outfile:
    for line in infile:
        stripped = line.strip()
        if stripped.startswith("NETS "):
            section = "NETS"
        elif stripped == "END NETS":
            section = None
        elif section == "NETS":
            line, count = connection.subn("", line)
            removed += count
        outfile.write(line)
if removed != 1:
    sys.exit(f"{instance} {pin} is on {removed} nets in {source}, not one")
print(f"{instance} {pin}")
