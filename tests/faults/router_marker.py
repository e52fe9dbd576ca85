#!/usr/bin/env python3
"""usage: tests/faults/router_marker.py DRC_REPORT NET"""

import sys
from pathlib import Path

path = Path(sys.argv[1])
net = sys.argv[2]
if not path.exists():
    sys.exit(f"fault: {path} is missing")

# one short between the net and the supply, in the detailed router's report format
marker = f"violation type: Short\n\tsrcs: net:{net} net:VSS\n\tbbox = ( 10.000, 10.000 ) - ( 10.072, 10.024 ) on Layer M2\n"
with path.open("a") as report:
    report.write(marker)
print(f"fault: short of {net} added to {path}")
