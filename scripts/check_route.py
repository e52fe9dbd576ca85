#!/usr/bin/env python3
"""usage: scripts/check_route.py LEVEL [STAGE_DIR]"""

import re
import sys
from pathlib import Path

level = sys.argv[1]
stage = Path(sys.argv[2] if len(sys.argv) > 2 else f"build/{level}")
failed = 0


def verdict(name, ok, detail):
    global failed
    print(f"{'PASS' if ok else 'FAIL'} {name:<16} {detail}")
    failed += not ok


# misses that the pending list already carries
pending = Path("signoff/pending")
listed = set()
if pending.exists():
    for line in pending.read_text().splitlines():
        key = line.split()[0] if line.strip() else ""
        if key.startswith(f"{level}:"):
            listed.add(key.split(":")[1])

# router markers
drc = stage / "9_final_drc.rpt"
if not drc.exists():
    verdict("router_markers", False, f"{drc} is missing")
else:
    markers = len(re.findall(r"(?im)^\s*violation type", drc.read_text()))
    text = drc.read_text().strip()
    if text and not markers:
        verdict("router_markers", False, f"{drc} has text but no marker could be read")
    else:
        verdict("router_markers", markers == 0 or "routing" in listed, f"{markers} markers in {drc}")

# slack at the slow and fast corners
timing = stage / "9_final_timing.txt"
rows = {}
if timing.exists():
    for line in timing.read_text().splitlines():
        match = re.match(r"^(slow|fast)\s+setup\s+(-?[\d.]+)\s+tns\s+(-?[\d.]+)\s+hold\s+(-?[\d.]+)\s+tns\s+(-?[\d.]+)\s*$", line)
        if match:
            rows[match[1]] = [float(value) for value in match.groups()[1:]]
for corner in ("slow", "fast"):
    if corner not in rows:
        verdict(f"slack_{corner}", False, f"no {corner} row in {timing}")
        continue
    setup, setup_tns, hold, hold_tns = rows[corner]
    ok = min(setup, hold) >= 0 or "slack" in listed
    verdict(f"slack_{corner}", ok, f"setup {setup} ps (tns {setup_tns}), hold {hold} ps (tns {hold_tns})")

if failed:
    print(f"route check: {failed} failed")
    sys.exit(1)
print("route check: all passed")
