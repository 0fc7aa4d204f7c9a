#!/usr/bin/env python3
"""Copies a DEF without one spare cluster, its cells and their pins on nets: spare_drop_cluster.py IN OUT [CLUSTER]."""

import re
import sys

source, target = sys.argv[1:3]
cluster = sys.argv[3] if len(sys.argv) > 3 else "spare_c012"
component = re.compile(r"\s*- %s_\w+ " % re.escape(cluster))
connection = re.compile(r"\( %s_\w+ \S+ \) ?" % re.escape(cluster))
lines = open(source).read().splitlines(keepends=True)

# Cells
kept = []
cells = 0
section = None
for line in lines:
    stripped = line.strip()
    if re.match(r"(COMPONENTS|NETS) \d+ ;$", stripped):
        section = stripped.split()[0]
    elif stripped in ("END COMPONENTS", "END NETS"):
        section = None
    elif section == "COMPONENTS" and component.match(line):
        if not stripped.endswith(";"):
            sys.exit(f"component line of {cluster} spans lines: {stripped}")
        cells += 1
        continue
    kept.append(line)
if cells == 0:
    sys.exit(f"no cell of {cluster} in {source}")

# Pins on nets, and nets left with no pin
out = []
entry = []
removed = 0
dropped_nets = 0
section = None
for line in kept:
    stripped = line.strip()
    if re.match(r"NETS \d+ ;$", stripped):
        section = "NETS"
    elif stripped == "END NETS":
        section = None
    elif section == "NETS":
        line, count = connection.subn("", line)
        entry.append(line)
        removed += count
        if stripped.endswith(";"):
            head = re.split(r" \+ | ;", " ".join(entry), maxsplit=1)[0]
            if removed and "(" not in head:
                dropped_nets += 1
            else:
                out += [text for text in entry if text.strip()]
            entry = []
            removed = 0
        continue
    out.append(line)

text = "".join(out)
text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - cells} ;", text, flags=re.M)
text = re.sub(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) - dropped_nets} ;", text, flags=re.M)
open(target, "w").write(text)
print(cluster)
print(f"dropped {cells} cells and {dropped_nets} nets of {cluster}", file=sys.stderr)
