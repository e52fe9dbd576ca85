#!/usr/bin/env python3
"""usage: tests/faults/functional_scan_out.py NETLIST SCAN_PORT FUNCTIONAL_PORT"""

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
scan_port = sys.argv[2]
functional_port = sys.argv[3]
text = path.read_text()


def driver(port):
    pattern = r"^ (\w+) (\S+)\s+\(([^;]*?\.Y\(" + re.escape(port) + r"\)[^;]*?)\);"
    match = re.search(pattern, text, re.M | re.S)
    if not match:
        sys.exit(f"fault: nothing drives {port} in {path}")
    return match


# the net behind the functional port's output buffer
functional = driver(functional_port)
source = re.search(r"\.A\(([^)]*)\)", functional.group(3))
if not re.match(r"BUF", functional.group(1)) or not source:
    sys.exit(f"fault: {functional_port} is not driven by a buffer in {path}")

# the scan port's buffer becomes an AND gate with that net
scan = driver(scan_port)
flavour = re.search(r"_ASAP7_75t_\w+$", scan.group(1))
if not re.match(r"BUF", scan.group(1)) or not flavour:
    sys.exit(f"fault: {scan_port} is not driven by a buffer in {path}")
gate = "AND2x2" + flavour.group(0)
pins = scan.group(3).replace(".Y(", f".B({source.group(1)}),\n    .Y(", 1)
replaced = f" {gate} {scan.group(2)} ({pins});"
path.write_text(text[: scan.start()] + replaced + text[scan.end():])
print(f"fault: {scan_port} driven through {gate} {scan.group(2)} with {source.group(1)}, the net of {functional_port}, in {path}")
