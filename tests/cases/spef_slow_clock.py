#!/usr/bin/env python3
"""Copy a SPEF with the resistance of every clock net scaled, as a bad input for flat timing."""

import re
import sys


def main():
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    clock_net = re.compile(r"clknet_|^clk$")
    names = {}
    scaled = 0
    in_clock_net = False
    section = None
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            fields = line.split()
            if fields and fields[0].startswith("*") and len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
            elif fields and fields[0] == "*D_NET":
                name = names.get(fields[1], fields[1])
                in_clock_net = bool(clock_net.search(name))
                section = None
            elif fields and fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
            elif fields and fields[0] == "*END":
                in_clock_net = False
                section = None
            elif in_clock_net and section == "*RES" and len(fields) == 4:
                fields[3] = repr(float(fields[3]) * factor)
                line = " ".join(fields) + "\n"
                scaled += 1
            out.write(line)
    if scaled == 0:
        sys.exit("no clock net resistance found in " + source)
    print(f"{scaled} clock wire resistances scaled by {factor}")


if __name__ == "__main__":
    main()
