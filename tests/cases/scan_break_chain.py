#!/usr/bin/env python3
"""Copies a netlist with one scan link broken: scan_break_chain.py IN OUT cut|enable [FLOP_NUMBER]."""

import re
import sys

source, target, mode = sys.argv[1:4]
number = int(sys.argv[4]) if len(sys.argv) > 4 else 500
text = open(source).read()
flops = list(re.finditer(r"\n\s*SDF[HL]x\d+_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, flags=re.S))
if len(flops) < number:
    sys.exit(f"only {len(flops)} scan flops in {source}")
flop = flops[number - 1]
pin = "SI" if mode == "cut" else "SE"
replacement = "cut_scan_link" if mode == "cut" else "1'b0"
body, count = re.subn(r"\.%s\([^)]*\)" % pin, f".{pin}({replacement})", flop.group(2))
if count != 1:
    sys.exit(f"no {pin} pin on {flop.group(1)}")
open(target, "w").write(text[:flop.start(2)] + body + text[flop.end(2):])
print(f"{mode}: {pin} of {flop.group(1).strip()} set to {replacement}")
