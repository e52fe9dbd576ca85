#!/usr/bin/env python3
"""usage: tests/faults/scan_enable_tied.py NETLIST INSTANCE_PATTERN, where only * is a wildcard"""

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
pattern = sys.argv[2]
wanted = re.compile(re.escape(pattern).replace(r"\*", ".*"))
text = path.read_text()

for match in re.finditer(r"^ (SDFH\w+) (\S+)\s+\((.*?)\);", text, re.M | re.S):
    name = match.group(2).lstrip("\\")
    if not wanted.fullmatch(name):
        continue
    pins = match.group(3)
    tied, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", pins)
    if count != 1:
        sys.exit(f"fault: {name} in {path} has {count} SE pins")
    start, end = match.span(3)
    path.write_text(text[:start] + tied + text[end:])
    print(f"fault: scan enable of {name} ({match.group(1)}) tied low in {path}")
    break
else:
    sys.exit(f"fault: no scan flop matches {pattern} in {path}")
