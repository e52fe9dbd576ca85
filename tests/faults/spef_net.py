#!/usr/bin/env python3
"""usage: tests/faults/spef_net.py SPEF NET|INSTANCE:PIN RES_SCALE CAP_SCALE"""

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
target = sys.argv[2]
res_scale = float(sys.argv[3])
cap_scale = float(sys.argv[4])
lines = path.read_text().splitlines(keepends=True)


def escape(name):
    return re.sub(r"([\[\].])", r"\\\1", name)


# name map
mapped = {}
for line in lines:
    if line.startswith("*PORTS") or line.startswith("*D_NET"):
        break
    fields = line.split()
    if len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
        mapped[fields[1]] = fields[0]


def spellings(name):
    found = {name, escape(name)}
    return found | {mapped[spelling] for spelling in list(found) if spelling in mapped}


# the net by name, or the net on a cell pin
if ":" in target:
    instance, pin = target.rsplit(":", 1)
    wanted = {f"{spelling}:{pin}" for spelling in spellings(instance)}
else:
    wanted = spellings(target)
start = None
for number, line in enumerate(lines):
    fields = line.split()
    if fields[:1] == ["*D_NET"]:
        net_start = number
        if ":" not in target and fields[1] in wanted:
            start = number
            break
    elif ":" in target and fields[:1] == ["*I"] and fields[1] in wanted:
        start = net_start
        break
if start is None:
    sys.exit(f"fault: {path} has no net {target}")
net = lines[start].split()[1]

# ground capacitances and resistances of the net, coupling left as it is
section = None
changed = 0
added = 0.0
number = start
while not lines[number].startswith("*END"):
    fields = lines[number].split()
    if fields and fields[0] in ("*CAP", "*RES", "*CONN"):
        section = fields[0]
    elif section == "*CAP" and len(fields) == 3:
        added += float(fields[2]) * (cap_scale - 1)
        fields[2] = f"{float(fields[2]) * cap_scale:g}"
        lines[number] = " ".join(fields) + "\n"
        changed += 1
    elif section == "*RES" and len(fields) == 4:
        fields[3] = f"{float(fields[3]) * res_scale:g}"
        lines[number] = " ".join(fields) + "\n"
        changed += 1
    number += 1
    if number == len(lines):
        sys.exit(f"fault: net {net} in {path} has no *END")
if not changed:
    sys.exit(f"fault: net {net} in {path} has no resistance or capacitance")
fields = lines[start].split()
fields[2] = f"{float(fields[2]) + added:g}"
lines[start] = " ".join(fields) + "\n"

path.write_text("".join(lines))
print(f"fault: {changed} values of net {net} ({target}) in {path} scaled, resistance by {res_scale:g}, capacitance by {cap_scale:g}")
