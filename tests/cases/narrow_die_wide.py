#!/usr/bin/env python3
"""Copy a DEF with the east edge of its die moved out, as a narrow outline that gave away too little."""

import re
import sys


def main():
    source, target, extra_um = sys.argv[1], sys.argv[2], float(sys.argv[3])
    units = None
    widened = False
    with open(source) as def_file, open(target, "w") as out:
        for line in def_file:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match and not widened:
                if units is None:
                    sys.exit(f"{source}: DIEAREA before UNITS")
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                x1 += round(extra_um * units)
                line = f"DIEAREA ( {x0} {y0} ) ( {x1} {y1} ) ;\n"
                widened = True
            out.write(line)
    if not widened:
        sys.exit(f"{source}: no DIEAREA line")


if __name__ == "__main__":
    main()
