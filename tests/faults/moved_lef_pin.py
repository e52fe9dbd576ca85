#!/usr/bin/env python3
"""usage: tests/faults/moved_lef_pin.py LEF PIN SHIFT_UM"""

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
pin = sys.argv[2]
shift = float(sys.argv[3])
text = path.read_text()

# every rectangle of the pin, moved along x
block = re.search(r"^\s*PIN " + re.escape(pin) + r"\n(.*?)^\s*END " + re.escape(pin) + r"\n", text, re.M | re.S)
if not block:
    sys.exit(f"fault: {path} has no pin {pin}")


def move(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
    return f"{match.group(1)}{x0 + shift:.3f} {y0:.3f} {x1 + shift:.3f} {y1:.3f}"


body, count = re.subn(r"(RECT\s+)(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", move, block.group(1))
if not count:
    sys.exit(f"fault: pin {pin} in {path} has no RECT")
path.write_text(text[: block.start(1)] + body + text[block.end(1):])
print(f"fault: {count} rectangles of {pin} moved {shift:g} um in {path}")
