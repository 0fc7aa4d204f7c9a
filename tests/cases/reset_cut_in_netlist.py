#!/usr/bin/env python3
"""Copies a top netlist with the synchronous reset of one output's register tied inactive: reset_cut_in_netlist.py IN OUT [PORT]."""

import re
import sys

source, target = sys.argv[1:3]
port = sys.argv[3] if len(sys.argv) > 3 else "chit_valid"
text = open(source).read()
instances = list(re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.S))
pins = [
    {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", instance.group(3))}
    for instance in instances
]
CELL_OUTPUTS = {"Y", "QN", "CON", "SN", "H", "L", "GCLK"}
REPEATER = re.compile(r"^(BUFx\d+f?|HB\dxp67|INVx\d+|CKINVDCx\d+)_ASAP7_75t_")
FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")


def kit_cell(cell):
    return "_ASAP7_75t_" in cell


def inverting(cell):
    return "INV" in cell


# Drivers and loads of each net, among the kit's cells only
drivers = {}
loads = {}
for number, (instance, connections) in enumerate(zip(instances, pins)):
    if not kit_cell(instance.group(1)):
        continue
    for pin, net in connections.items():
        if pin in CELL_OUTPUTS:
            drivers[net] = (number, pin)
        else:
            loads.setdefault(net, []).append((number, pin))


def name(number):
    return instances[number].group(2).strip()


# Register behind the output, through its buffers
net = port
while net in drivers:
    number, _ = drivers[net]
    cell = instances[number].group(1)
    if FLOP.match(cell):
        break
    if not REPEATER.match(cell):
        sys.exit(f"{port} is driven by {cell} {name(number)}, not by a register")
    net = pins[number]["A"]
else:
    sys.exit(f"no driver of {port} in {source}")
register = number

# Reset nets, with the level each has while the reset is released. The pipes hold reset_n, and the
# scan flops give it out inverted at QN.
released = {}
for number, instance in enumerate(instances):
    if FLOP.match(instance.group(1)) and re.match(r"\\u_(core|top|axi)_reset\.stage\[", name(number)):
        released[pins[number]["QN"]] = 0
frontier = list(released)
while frontier:
    net = frontier.pop()
    for number, pin in loads.get(net, []):
        cell = instances[number].group(1)
        if REPEATER.match(cell) and pin == "A":
            output = pins[number]["Y"]
            if output not in released:
                released[output] = released[net] ^ inverting(cell)
                frontier.append(output)
if not released:
    sys.exit(f"no reset pipe register in {source}")

# Every reset input of the gates in the register's D cone, up to other registers and macros
cuts = []
frontier = [pins[register]["D"]]
seen = set()
while frontier:
    net = frontier.pop()
    if net in seen or net not in drivers:
        continue
    seen.add(net)
    number, _ = drivers[net]
    if FLOP.match(instances[number].group(1)):
        continue
    for pin, input_net in sorted(pins[number].items()):
        if pin in CELL_OUTPUTS:
            continue
        if input_net in released:
            cuts.append((number, pin, input_net))
        else:
            frontier.append(input_net)
if not cuts:
    sys.exit(f"no reset net in the D cone of {name(register)}")

pieces = []
position = 0
for number in sorted({number for number, _, _ in cuts}):
    instance = instances[number]
    body = instance.group(3)
    for _, pin, net in (cut for cut in cuts if cut[0] == number):
        body, count = re.subn(r"\.%s\(\s*%s\s*\)" % (pin, re.escape(net)), f".{pin}(1'b{released[net]})", body)
        if count != 1:
            sys.exit(f"pin {pin} of {name(number)} not found")
        print(f"{port}: reset net {net} at {name(number)}.{pin} tied to 1'b{released[net]}")
    pieces += [text[position:instance.start(3)], body]
    position = instance.end(3)
open(target, "w").write("".join(pieces) + text[position:])
print(f"{port}: reset of register {name(register)} cut at {len(cuts)} pins")
