#!/usr/bin/env python3
"""usage: scripts/ir_workload.py LEVEL NETLIST OUT [--block NAME=NETLIST ...] [--model FILE ...]"""

import argparse
import hashlib
import json
import os
import sys
from pathlib import Path

from scan_shift import cell_models


# the run that the sign-off command takes for power: the first named after the workload, else the first
def workload_run(bench):
    runs = [entry.split() for entry in bench["plusargs"]]
    for run in runs:
        if "workload" in ",".join(word.lstrip("+") for word in run):
            return run
    return runs[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a hardened block")
    parser.add_argument("--model", action="append", default=[], help="behavioural model of a macro")
    arguments = parser.parse_args()

    design_file = Path(f"designs/{arguments.level}.json")
    design = json.loads(design_file.read_text())
    bench = design["bench"]
    if bench["inc"] or bench.get("defines"):
        raise SystemExit(f"ir_workload: {design_file} gives the bench include folders or defines, which this run does not pass")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # lists for the simulator hook
    # The first clock's period goes last, as the sign-off command gives it.
    kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    cell_models(kit, out / "cells.v")
    blocks = [entry.split("=", 1)[1] for entry in arguments.block]
    sources = bench["files"] + [arguments.netlist] + blocks + arguments.model
    plusargs = workload_run(bench) + [f"+period_ns={design['clocks'][0]['period_ns']}"]
    (out / "sources.txt").write_text("\n".join(sources) + "\n")
    (out / "libraries.txt").write_text(f"{out / 'cells.v'}\n")
    (out / "plusargs.txt").write_text(" ".join(plusargs) + "\n")
    (out / "bench.txt").write_text(bench["top"] + "\n")

    # every file that the run reads, hashed as sha256sum prints them
    data = [str(path) for folder in bench["data"] for path in sorted(Path(folder).rglob("*")) if path.is_file()]
    scripts = [os.path.relpath(Path(__file__).parent / name) for name in ("ir_workload.py", "scan_shift.py")]
    kit_models = [str(path) for path in sorted(kit.glob("asap7sc7p5t_*.v")) + [kit / "empty.v"]]
    inputs = [str(design_file)] + sources + data + scripts + kit_models
    for name in inputs:
        print(f"{hashlib.sha256(Path(name).read_bytes()).hexdigest()}  {name}")
    print(" ".join(plusargs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
