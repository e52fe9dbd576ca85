#!/usr/bin/env python3
"""Checks of the tile power that the top's sign-off counts (signoff/orbg_top.tile_power.toml).

usage:
  scripts/check_tile_power.py inputs TOML [--expect LABEL=PATH ...] [--activity-key KEY]
      fails when a file whose sha256 TOML records (the tile's layout and netlist, its parasitics, the top's
      netlist and workload activity) or that the activity's key lists is missing or differs, so that the
      counted figure is older than the layout, or when an expected input is not the one it records
  scripts/check_tile_power.py report REPORT_JSON --tile-power TOML --config CONFIG [--netlist TOP_NETLIST] [--copies N]
      fails unless the power check of that top sign-off report counted every orbg_tile at the figure in TOML
"""

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

MASTER = "orbg_tile"
HASH_LINE = re.compile(r"^# sha256 ([0-9a-f]{64})  (\S+)  \((\w+)\)$")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def counted_figure(toml_path):
    """The orbg_tile figure of the generated file, in mW."""
    if not Path(toml_path).is_file():
        raise SystemExit(f"check_tile_power: FAIL {toml_path} is missing; run make tile-power")
    power = tomllib.loads(Path(toml_path).read_text()).get("power", {})
    milliwatts = power.get("macro_mw", {}).get(MASTER)
    if not isinstance(milliwatts, (int, float)) or milliwatts <= 0:
        raise SystemExit(f"check_tile_power: FAIL {toml_path} gives no [power] macro_mw.{MASTER} above zero")
    return float(milliwatts)


def inputs(arguments):
    figure = counted_figure(arguments.toml)
    failures = []
    recorded = []
    for line in Path(arguments.toml).read_text().splitlines():
        if line.startswith("# sha256"):
            match = HASH_LINE.match(line)
            if not match:
                failures.append(f"{arguments.toml} has a hash line that does not parse: {line}")
                continue
            recorded.append(match.groups())
    if not recorded:
        failures.append(f"{arguments.toml} records no input hashes")
    for digest, path, label in recorded:
        if not Path(path).is_file():
            failures.append(f"{label} {path} is missing, so the figure cannot be shown current; run make tile-power")
        elif sha256(path) != digest:
            failures.append(f"{label} {path} has changed since {figure} mW was measured on it; run make tile-power")
    # The activity's key holds the hash of every file that the workload run read: the bench, its cases,
    # both netlists and the cell models. Any of them changed makes the activity old.
    if arguments.activity_key:
        key = Path(arguments.activity_key)
        entries = [re.match(r"^([0-9a-f]{64})  (.+)$", line) for line in key.read_text().splitlines()] if key.is_file() else []
        entries = [entry for entry in entries if entry]
        if not entries:
            failures.append(f"{key} is missing or lists no files, so the activity cannot be shown current")
        for entry in entries:
            if not Path(entry[2]).is_file() or sha256(entry[2]) != entry[1]:
                failures.append(f"the activity of {key} was simulated on another {entry[2]}; run make tile-power")
    by_label = {label: path for _, path, label in recorded}
    for entry in arguments.expect:
        label, _, path = entry.partition("=")
        if label not in by_label:
            failures.append(f"{arguments.toml} records no {label}; the build's is {path}")
        elif Path(by_label[label]).resolve() != Path(path).resolve():
            failures.append(f"the figure was measured on the {label} {by_label[label]}, but the build's is {path}")
    for message in failures:
        print(f"check_tile_power: FAIL {message}")
    if failures:
        return 1
    print(f"check_tile_power: PASS {MASTER} counts at {figure} mW, measured on the {len(recorded)} files as they are: "
          + ", ".join(label for _, _, label in recorded))
    return 0


def macro_budgets(config):
    """power.macro_mw of a sign-off configuration and every file that it includes."""
    budgets = {}
    pending = [Path(config)]
    seen = set()
    while pending:
        path = pending.pop(0)
        if path in seen:
            continue
        seen.add(path)
        data = tomllib.loads(path.read_text())
        include = data.get("include", [])
        pending += [Path(name) for name in ([include] if isinstance(include, str) else include)]
        budgets |= data.get("power", {}).get("macro_mw", {})
    return budgets


def instance_counts(report_path, netlist):
    """{master: instances} from the sign-off's own instance list beside the report, else from the top's netlist."""
    table = Path(report_path).parent / "power" / "instances.tsv"
    counts = {}
    if table.is_file():
        with open(table) as stream:
            next(stream)
            for line in stream:
                cell = line.split("\t")[1]
                counts[cell] = counts.get(cell, 0) + 1
        return counts, str(table)
    if netlist and Path(netlist).is_file():
        for master in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", Path(netlist).read_text(), re.M):
            counts[master] = counts.get(master, 0) + 1
        return counts, netlist
    return None, None


def report(arguments):
    figure = counted_figure(arguments.tile_power)
    failures = []
    data = json.loads(Path(arguments.report).read_text())
    check = data.get("checks", {}).get("power")
    if not check:
        print(f"check_tile_power: FAIL {arguments.report} holds no power check")
        return 1
    figures = {name: entry["value"] for name, entry in check.get("figures", {}).items()}
    notes = check.get("notes", [])

    # what the notes say of the tile: its own run's figure, or that power.macro_mw states it
    own = {name: float(value) for name, value in
           (re.match(r"^each (\S+) counts with the (\S+) mW of its own run$", note).groups()
            for note in notes if re.match(r"^each (\S+) counts with the (\S+) mW of its own run$", note))}
    stated = any(MASTER in note and "power.macro_mw" in note for note in notes)
    if MASTER in own:
        if abs(own[MASTER] - figure) > 5e-4 * figure:
            failures.append(f"the power check counts each {MASTER} at the {own[MASTER]} mW of its own run, "
                            f"not the {figure} mW of {arguments.tile_power}")
    elif not stated:
        failures.append(f"no note of the power check says how {MASTER} is counted (notes: {notes})")

    # what the figures add to the cells' Liberty power: every macro's budget, each copy of the tile included
    needed = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")
    if any(name not in figures for name in needed):
        failures.append(f"the power check (status {check.get('status')}) gives no {', '.join(n for n in needed if n not in figures)}")
    counts, source = instance_counts(arguments.report, arguments.netlist)
    if counts is None:
        failures.append(f"no instance list beside {arguments.report} and no top netlist, so the copies cannot be counted")
    if counts is None or any(name not in figures for name in needed):
        for message in failures:
            print(f"check_tile_power: FAIL {message}")
        return 1

    budgets = macro_budgets(arguments.config)
    if MASTER in budgets and abs(float(budgets[MASTER]) - figure) > 1e-9:
        print(f"check_tile_power: note {arguments.config} gives {MASTER} {budgets[MASTER]} mW, the file {figure} mW")
    copies = counts.get(MASTER, 0)
    if arguments.copies is not None and copies != arguments.copies:
        failures.append(f"{source} holds {copies} {MASTER}, not {arguments.copies}")
    added = figures["power_mw"] - figures["internal_power_mw"] - figures["switching_power_mw"] - figures["leakage_power_mw"]
    others = {master: float(budgets.get(master, own.get(master, 0.0))) * count for master, count in counts.items()
              if master != MASTER and (master in budgets or master in own)}
    tile_part = added - sum(others.values())
    expected = copies * figure
    counted = tile_part / figure
    print(f"check_tile_power: {arguments.report}: power_mw {figures['power_mw']:.3f}, of which {added:.3f} mW macro budgets: "
          + ", ".join(f"{master} {watts:.3f}" for master, watts in others.items())
          + f", {MASTER} {tile_part:.3f} ({counted:.2f} copies at {figure} mW; {copies} in {source})")
    if not copies:
        failures.append(f"{source} holds no {MASTER}")
    elif abs(tile_part - expected) > 0.005:
        failures.append(f"the power check counts {tile_part:.3f} mW for {MASTER}, {counted:.2f} copies at {figure} mW, "
                        f"not the {copies} copies ({expected:.3f} mW) of the layout")
    for message in failures:
        print(f"check_tile_power: FAIL {message}")
    if failures:
        return 1
    print(f"check_tile_power: PASS the power check counts all {copies} {MASTER} at {figure} mW")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("inputs")
    first.add_argument("toml")
    first.add_argument("--expect", action="append", default=[], help="LABEL=PATH of the build's current input")
    first.add_argument("--activity-key", help="key of the activity, listing the files that its workload run read")
    second = commands.add_parser("report")
    second.add_argument("report")
    second.add_argument("--tile-power", required=True)
    second.add_argument("--config", required=True)
    second.add_argument("--netlist")
    second.add_argument("--copies", type=int)
    arguments = parser.parse_args()
    return inputs(arguments) if arguments.command == "inputs" else report(arguments)


if __name__ == "__main__":
    sys.exit(main())
