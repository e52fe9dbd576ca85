#!/usr/bin/env python3
"""usage: tests/faults/negative_slack.py TIMING_SUMMARY CORNER SLACK_PS"""

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
corner = sys.argv[2]
slack = float(sys.argv[3])
lines = path.read_text().splitlines(keepends=True)

# the corner's setup slack and its total, as a late repair that left one endpoint short would give
pattern = re.compile(r"^(" + re.escape(corner) + r"\s+setup\s+)(-?[\d.]+)(\s+tns\s+)(-?[\d.]+)")
for number, line in enumerate(lines):
    match = pattern.match(line)
    if match:
        width = len(match.group(2))
        lines[number] = line[: match.start(2)] + f"{slack:{width}.1f}" + match.group(3) + f"{slack:{len(match.group(4))}.1f}" + line[match.end(4):]
        break
else:
    sys.exit(f"fault: no {corner} setup row in {path}")
path.write_text("".join(lines))
print(f"fault: {corner} setup slack set to {slack:.1f} ps in {path}")
