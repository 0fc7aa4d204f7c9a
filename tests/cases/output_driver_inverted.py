#!/usr/bin/env python3
"""Copies a netlist with the buffer that drives one output port turned into an inverter: output_driver_inverted.py IN OUT PORT."""

import re
import sys

source, target, port = sys.argv[1:4]
text = open(source).read()
driver = re.compile(r"\n(\s*)BUFx(\d+)f?_ASAP7_75t_(R|L|SL)(\s+\S+\s*\([^;]*?\.Y\(" + re.escape(port) + r"\)\);)", re.S)
found = driver.search(text)
if not found:
    sys.exit(f"no buffer drives {port}")
indent, size, vt, rest = found.groups()
inverted = f"\n{indent}INVx{min(int(size), 3)}_ASAP7_75t_{vt}{rest}"
open(target, "w").write(text[:found.start()] + inverted + text[found.end():])
print(f"inverted the buffer before {port}: {inverted.strip().splitlines()[0]}")
print(f"broken: {port}")
