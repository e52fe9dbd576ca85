#!/usr/bin/env python3
"""Compare the largest core_clk insertion delay of two clock reports of the top."""
import re
import sys


def largest_insertion(path):
    pattern = re.compile(r"^core_clk\s+flip-flops, top and tiles\s+\d+\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"insertion: FAIL cannot read {path}: {error}")
    found = [float(match.group(3)) for match in map(pattern.match, lines) if match]
    if len(found) != 1:
        sys.exit(f"insertion: FAIL {path} has {len(found)} lines of core_clk over the top and the tiles, not one")
    return found[0]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: compare_insertion.py REPORT OTHER_REPORT LIMIT_PS")
    first, second = largest_insertion(sys.argv[1]), largest_insertion(sys.argv[2])
    limit = float(sys.argv[3])
    difference = abs(first - second)
    verdict = "PASS" if difference <= limit else "FAIL"
    print(f"insertion: {verdict} largest core_clk insertion {first:.1f} ps and {second:.1f} ps, "
          f"{difference:.1f} ps apart, limit {limit:g} ps")
    sys.exit(0 if verdict == "PASS" else 1)


main()
