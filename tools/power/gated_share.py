#!/usr/bin/env python3
"""Share of registers and register-file clock pins behind a clock gate, from a gate-level netlist.

    gated_share.py NETLIST.v [NETLIST.v ...]

A register or a macro clock pin counts as gated when its clock net is the GCLK output of an
integrated clock gate (ICG*), as synthesis connects them; after the clock tree, buffers stand
between gate and register, so read the synthesized netlist. A netlist without registers, or an
instance line that does not parse, stops the script with an error.
"""
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def share(path):
    text = open(path).read()
    gated_nets = set()
    registers = []
    macro_pins = []
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(body))
        if cell.startswith("ICG"):
            if "GCLK" not in pins:
                raise ValueError(f"{path}: gate {name} has no GCLK connection")
            gated_nets.add(pins["GCLK"])
        elif re.match(r"(DFF|SDF|ASYNC)", cell):
            if "CLK" not in pins:
                raise ValueError(f"{path}: register {name} has no CLK connection")
            registers.append(pins["CLK"])
        elif cell.startswith("fakeregfile_"):
            macro_pins += [pins.get("wclk"), pins.get("rclk")]
    if not registers:
        raise ValueError(f"{path}: no register found")
    gated = sum(1 for net in registers if net in gated_nets)
    gated_pins = sum(1 for net in macro_pins if net in gated_nets)
    print(f"{path}: {len(registers)} registers, {gated} behind a gate ({100.0 * gated / len(registers):.1f}%); "
          f"{len(macro_pins)} register-file clock pins, {gated_pins} behind a gate")


def main(paths):
    if not paths:
        sys.exit(__doc__)
    for path in paths:
        share(path)


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except (OSError, ValueError) as error:
        sys.exit(f"gated_share: {error}")
