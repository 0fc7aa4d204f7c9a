#!/usr/bin/env python3
"""Inverts the gate before one merger register of a netlist: merger_gate_inverted.py IN OUT."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
instances = list(re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.S))
pins = [
    {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", instance.group(3))}
    for instance in instances
]

# Two-input AND and NAND gates by output net
gates = {}
for instance, connections in zip(instances, pins):
    if re.match(r"N?AND2x\d+_ASAP7_75t_\w+$", instance.group(1)) and "Y" in connections:
        gates[connections["Y"]] = instance

# The D pin of a flop is a compare point of its own, so inverting the gate that drives it
# changes the design whatever the rest of the logic does.
registers = sorted(
    (instance.group(2).strip(), connections["D"])
    for instance, connections in zip(instances, pins)
    if instance.group(2).startswith("\\u_merger.") and instance.group(1).startswith("SDF")
    and connections.get("D") in gates
)
if not registers:
    sys.exit(f"no merger register in {source} is driven by a two-input AND or NAND")
register, net = registers[0]
gate = gates[net]
cell = gate.group(1)
vt = cell.split("_ASAP7_75t_")[1]
inverted = f"AND2x2_ASAP7_75t_{vt}" if cell.startswith("NAND2") else f"NAND2x2_ASAP7_75t_{vt}"
open(target, "w").write(text[:gate.start(1)] + inverted + text[gate.end(1):])
print(f"{gate.group(2).strip()}: {cell} replaced by {inverted}, before D of {register}")
print(f"broken: {register[1:]}")
