#!/usr/bin/env python3
"""usage: scripts/power_breakdown.py RUN LEVEL [--stages DIR] [--out FILE] [--openroad COMMAND]"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tempfile
import time
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

# units by register name, matched from the start of the instance name
UNITS = {
    "orbg_top": [
        ("ingress", r"u_ingress\.(?!u_parser\.)"),
        ("configuration and parser", r"u_config\.|u_ingress\.u_parser\."),
        ("sorter", r"u_sorter\."),
        ("context", r"u_context\."),
        ("column store and SRAMs", r"u_column_store\."),
        ("generator", r"u_generator\."),
        ("spine slots", r"gen_slot\["),
        ("collector", r"u_collector\."),
        ("egress", r"u_egress\."),
        ("reset synchronizers", r"u_\w+_reset_(sync|copy)\."),
    ],
    "orbg_tile": [
        ("register file", r"g_group\[|ld_valid_q\$|ld_group_q\[|ld_column_q\["),
        ("read ports", r"high_select_q\[|low_select_q\[|column_q\["),
        ("hit logic", r"pt_valid_q2?\$|syndrome_q2?\[|hit\$"),
    ],
}

SPARE = re.compile(r"spare_g\d+_")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
STAGES = [
    ("4_pdn", "before placement"),
    ("5_place", "placement"),
    ("6_cts", "clock tree"),
    ("7_grt", "global route"),
    ("8_route", "detailed route"),
    ("8_eco", "ECO stage"),
    ("9_final", "final stage"),
]
# an ungated register group that changes in at most this share of cycles is listed as holding while clocked
HOLD_LIMIT = 0.25
CLASS_HEADERS = ["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW"]
NOT_ASSIGNED = ["not assigned, feeds several units", "not assigned, reaches no unit",
                "not assigned, register of no unit"]


def fail(message):
    raise SystemExit(f"power_breakdown: FAIL {message}")


def mw(watts):
    return f"{watts * 1e3:.4f}"


def share(value, digits=1):
    return f"{100 * value:.{digits}f}%"


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def bus(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def register_group(name):
    return bus(name.split("$")[0])


def gate_key(name):
    return re.sub(r"^clone_\d+_", "", re.sub(r"[.\[\]]", "_", name))


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def table(headers, rows, title=None):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max([len(header)] + [len(row[index]) for row in rows]) for index, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        out = []
        for index, cell in enumerate(cells):
            number = index > 0 and re.fullmatch(r"[-+]?[\d.,]+%?|-", cell)
            out.append(cell.rjust(widths[index]) if number else cell.ljust(widths[index]))
        return "  ".join(out).rstrip()

    indent = "   " if title else ""
    text = [f".. table:: {title}", ""] if title else []
    text += [indent + rule, indent + line(headers), indent + rule]
    text += [indent + line(row) for row in rows]
    text += [indent + rule, ""]
    return "\n".join(text)


# sign-off outputs
def read_report(run):
    path = run / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
        power = report["checks"]["power"]
        figures = {name: entry["value"] for name, entry in power["figures"].items()}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} has no power section ({error!r})")
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path} gives no figure {name} in its power section")
    if not any(item.get("name") == "total" for item in power.get("items", [])):
        fail(f"{path} gives no total item in its power section")
    return report, power, figures


def read_instances(run):
    path = run / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    instances = {}
    with path.open() as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                instances[fields[0]] = (fields[1], *(float(field) for field in fields[2:]))
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
    if not instances:
        fail(f"{path} holds no instance")
    return instances


def read_activity(run):
    path = run / "activity" / "activity.tcl"
    if not path.is_file():
        fail(f"{path} is missing")
    entry = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    activity = {}
    with path.open() as lines:
        for number, line in enumerate(lines, 1):
            # the annotation's own loop follows the table
            if line.startswith("foreach {objects setter}"):
                break
            found = entry.fullmatch(line.rstrip("\n"))
            try:
                if not found:
                    raise ValueError
                activity[re.sub(r"\\(.)", r"\1", found.group(1))] = (float(found.group(2)), float(found.group(3)))
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_clocks(run):
    path = run / "power" / "mode.sdc"
    if not path.is_file():
        fail(f"{path} is missing")
    clocks = {}
    for name, period, port in re.findall(r"create_clock -name (\S+) -period (\S+) \[get_ports \{?([^}\]\s]+)\}?\]",
                                         path.read_text()):
        clocks[name] = (float(period), port)
    if not clocks:
        fail(f"{path} creates no clock")
    return clocks


def read_libraries(run):
    path = run / "power" / "power.tcl"
    if not path.is_file():
        fail(f"{path} is missing")
    found = re.search(r"set ::so::libs \[list (.*?)\]\n", path.read_text())
    if not found:
        fail(f"{path} names no Liberty files")
    libraries = re.findall(r'"([^"]+)"', found.group(1))
    for library in libraries:
        if not Path(library).is_file():
            fail(f"Liberty file {library}, which the power run read, is missing")
    return libraries


def read_components(path):
    names = set()
    with path.open() as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                break
        else:
            fail(f"{path} has no COMPONENTS section")
        for line in lines:
            if line.startswith("END COMPONENTS"):
                return names
            fields = line.split()
            if len(fields) > 1 and fields[0] == "-":
                names.add(fields[1].replace("\\", ""))
    fail(f"{path} ends inside its COMPONENTS section")


def read_netlist(path):
    masters, cells, ports = {}, {}, {}
    with path.open() as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "master" and len(fields) >= 3:
                    pins = [pin.split(":") for pin in fields[3:]]
                    masters[fields[1]] = (fields[2], {pin: direction for pin, direction, _ in pins},
                                          {pin for pin, _, signal in pins if signal == "CLOCK"})
                elif fields[0] == "inst" and len(fields) >= 3:
                    cells[fields[1]] = (fields[2], dict(pin.split("=", 1) for pin in fields[3:]))
                elif fields[0] == "port" and len(fields) == 4:
                    ports[fields[1]] = (fields[2], fields[3])
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
    return masters, cells, ports


def query_netlist(command, database, libraries, folder):
    netlist = folder / "netlist.tsv"
    log = folder / "query.log"
    environment = dict(os.environ, BREAKDOWN_LIBS=" ".join(libraries), BREAKDOWN_DB=str(database),
                       BREAKDOWN_NETLIST=str(netlist))
    with log.open("w") as output:
        process = subprocess.Popen(shlex.split(command) + ["-no_splash", "-no_init", "-threads", "1", "-exit",
                                   str(Path(__file__).with_suffix(".tcl"))], env=environment, stdout=output,
                                   stderr=subprocess.STDOUT)
    return process, netlist, log


class Design:
    def __init__(self, masters, cells, ports):
        self.masters = masters
        self.cells = cells
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in cells.items():
            directions = masters[master][1]
            for pin, net in pins.items():
                if directions.get(pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.port_nets = {}
        for name, (direction, net) in ports.items():
            self.port_nets[name] = net
            if direction == "INPUT":
                self.drivers[net] = (None, name)
            else:
                self.loads[net].append((None, name))

    def kind(self, name):
        return self.masters[self.cells[name][0]][0]

    def outputs(self, name):
        master, pins = self.cells[name]
        return [net for pin, net in pins.items() if self.masters[master][1].get(pin) == "OUTPUT"]

    def inputs(self, name):
        master, pins = self.cells[name]
        return [(pin, net) for pin, net in pins.items() if self.masters[master][1].get(pin) != "OUTPUT"]

    def driver(self, net):
        return self.drivers.get(net, (None, None))


class Run:
    def __init__(self, folder, level, stages_folder, repository, command):
        self.folder = folder
        self.level = level
        self.stages_folder = stages_folder
        if not folder.is_dir():
            fail(f"{folder} is not a folder")
        self.report, self.power, self.figures = read_report(folder)
        if self.report.get("top") != level:
            fail(f"{folder} signs off {self.report.get('top')}, not {level}")
        self.instances = read_instances(folder)
        database = folder / "layout" / "final.odb"
        if not database.is_file():
            fail(f"{database} is missing")
        libraries = read_libraries(folder)
        self.clocks = read_clocks(folder)

        # netlist query, while the other inputs are read
        with tempfile.TemporaryDirectory(prefix="power_breakdown.") as work:
            process, netlist, log = query_netlist(command, database, libraries, Path(work))
            try:
                self.activity = read_activity(folder)
                self.stage_names = {}
                for stem, label in STAGES:
                    path = stages_folder / f"{stem}.def"
                    if not path.is_file():
                        fail(f"{path} is missing (give the level's build folder with --stages)")
                    self.stage_names[label] = read_components(path)
            except SystemExit:
                process.kill()
                raise
            if process.wait() != 0 or not netlist.is_file():
                lines = [line for line in log.read_text().splitlines() if line.strip()]
                fail(f"netlist query failed: {lines[-1] if lines else 'no output'}")
            self.masters, self.cells, ports = read_netlist(netlist)
        self.design = Design(self.masters, self.cells, ports)

        # every leaf of the power table is in the layout, and the other way round
        missing = [name for name, (cell, *_) in self.instances.items() if name not in self.cells
                   and self.masters.get(cell, ("physical",))[0] != "physical"]
        extra = [name for name in self.cells if name not in self.instances]
        if missing or extra:
            fail(f"the power table and the layout disagree: {len(missing)} instances not in the layout "
                 f"({', '.join(missing[:3])}), {len(extra)} cells not in the table ({', '.join(extra[:3])})")
        unknown = sorted({cell for cell, _ in self.cells.values() if self.masters[cell][0] == "unknown"})
        if unknown:
            fail(f"cells without a Liberty view: {', '.join(unknown[:5])}")

        # what the sign-off adds to the power table for macros
        notes = " ".join(self.power.get("notes", []))
        self.hardened = {cell: float(value) * 1e-3
                         for cell, value in re.findall(r"each (\S+) counts with the ([\d.]+) mW", notes)}
        self.macros = [name for name in self.cells if self.design.kind(name) == "macro"]
        self.macro_cells = Counter(self.cells[name][0] for name in self.macros)

        # power.macro_mw of the run's configuration and the files that it includes
        config = repository / "signoff" / f"{self.report.get('name', folder.name)}.toml"
        self.limits = config
        self.allowance = {}
        if "power.macro_mw" in notes:
            if not config.is_file():
                fail(f"{config} is missing, and the run adds its power.macro_mw")
            files = [config]
            included = tomllib.loads(config.read_text()).get("include", [])
            files += [repository / name for name in ([included] if isinstance(included, str) else included)]
            for file in files:
                if not file.is_file():
                    fail(f"{file} is missing, and the run adds its power.macro_mw")
                for cell, value in tomllib.loads(file.read_text()).get("power", {}).get("macro_mw", {}).items():
                    self.allowance[cell] = value * 1e-3
            self.limits = Path(", ".join(file.name for file in files))
        # hardened blocks: macros of no power in the table, counted at their own run or at power.macro_mw
        self.blocks = set(self.hardened)
        for cell, count in self.macro_cells.items():
            names = [name for name in self.macros if self.cells[name][0] == cell]
            if self.total(names) == 0:
                if cell not in self.hardened and cell not in self.allowance:
                    fail(f"the {count} instances of {cell} read 0 W in instances.tsv and the run gives no figure for them")
                self.blocks.add(cell)

    def power_of(self, names):
        totals = [0.0, 0.0, 0.0, 0.0]
        for name in names:
            for index, value in enumerate(self.instances[name][1:]):
                totals[index] += value
        return totals

    def total(self, names):
        return self.power_of(names)[3]

    def added(self, name):
        cell = self.cells[name][0] if name in self.cells else None
        return self.hardened.get(cell, 0.0) + self.allowance.get(cell, 0.0)

    def class_row(self, label, names):
        totals = self.power_of(names)
        return [label, len(names), *(mw(value) for value in totals)]


# clock network, from each clock port through buffers, inverters and clock gates to the sinks
def trace_clocks(design, clocks):
    network = {}
    sinks = {}
    for clock, (_, port) in clocks.items():
        if port not in design.port_nets:
            fail(f"clock {clock} has no port {port} in the layout")
        pending = [(design.port_nets[port], None)]
        seen = set()
        while pending:
            net, gate = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in design.loads[net]:
                if name is None:
                    continue
                kind = design.kind(name)
                if kind in ("buffer", "inverter"):
                    network[name] = clock
                    pending += [(out, gate) for out in design.outputs(name)]
                elif kind == "clock_gate" and pin in design.masters[design.cells[name][0]][2]:
                    network[name] = clock
                    pending += [(out, name) for out in design.outputs(name)]
                elif kind in ("register", "macro"):
                    sinks[name] = (clock, gate)
                else:
                    fail(f"clock {clock} reaches {name}/{pin} ({design.cells[name][0]}), "
                         "which the trace does not follow")
    return network, sinks


# unit masks along the data paths, forward to the endpoints or back to the start points
def cone_masks(design, logic, endpoint_mask, forward):
    edges = defaultdict(set)
    masks = {}
    for name in logic:
        if forward:
            neighbours = [load for net in design.outputs(name) for load, _ in design.loads[net] if load is not None]
        else:
            neighbours = [design.driver(net)[0] for _, net in design.inputs(name)]
            neighbours = [driver for driver in neighbours if driver is not None]
        edges[name] = {other for other in neighbours if other in logic}
        masks[name] = 0
        for other in neighbours:
            if other not in logic:
                masks[name] |= endpoint_mask.get(other, 0)

    # Each cell takes the union of the cells that it reaches, in reverse topological order. Cells that a
    # combinational loop leaves out are settled by repeating the union until nothing changes.
    waiting = {name: len(edges[name]) for name in logic}
    users = defaultdict(list)
    for name, targets in edges.items():
        for target in targets:
            users[target].append(name)
    ready = [name for name, count in waiting.items() if count == 0]
    done = set()
    while ready:
        name = ready.pop()
        done.add(name)
        for user in users[name]:
            masks[user] |= masks[name]
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    looped = [name for name in logic if name not in done]
    changed = True
    while looped and changed:
        changed = False
        for name in looped:
            mask = masks[name]
            for target in edges[name]:
                mask |= masks[target]
            if mask != masks[name]:
                masks[name] = mask
                changed = True
    return masks


class Units:
    def __init__(self, run):
        design = run.design
        self.network, self.sinks = trace_clocks(design, run.clocks)
        self.registers = [name for name in run.cells if design.kind(name) == "register"]
        self.gates = [name for name in self.network if design.kind(name) == "clock_gate"]
        self.spares = {name for name in run.cells if SPARE.match(name)}
        self.used_spares = set()
        while True:
            found = {name for name in self.spares - self.used_spares if any(
                load is None or load not in self.spares or load in self.used_spares
                for net in design.outputs(name) for load, _ in design.loads[net])}
            if not found:
                break
            self.used_spares |= found
        self.unused_spares = self.spares - self.used_spares

        # registers and macros by name
        self.names = [name for name, _ in UNITS[run.level]]
        self.bits = {name: 1 << index for index, name in enumerate(self.names)}
        self.unit_of = {}
        for name in self.registers + run.macros:
            if name in self.spares or run.cells[name][0] in run.blocks:
                continue
            matched = [unit for unit, pattern in UNITS[run.level] if re.match(pattern, name)]
            if len(matched) > 1:
                fail(f"{name} matches the units {', '.join(matched)}")
            if matched:
                self.unit_of[name] = matched[0]
        for unit, pattern in UNITS[run.level]:
            if unit not in self.unit_of.values():
                fail(f"unit {unit} ({pattern}) matches no register or macro")

        # clock gates take the unit of most of their registers
        self.behind = defaultdict(list)
        for name, (_, gate) in self.sinks.items():
            if gate is not None and design.kind(name) == "register":
                self.behind[gate].append(name)
        gate_unit = {}
        for gate in self.gates:
            counted = Counter(self.unit_of[name] for name in self.behind[gate] if name in self.unit_of)
            if counted:
                gate_unit[gate] = counted.most_common(1)[0][0]

        # the other cells by their cones
        self.logic = {name for name in run.cells if design.kind(name) in ("buffer", "inverter", "logic")
                      and name not in self.network and name not in self.unused_spares}
        endpoints = {name: self.bits[unit] for name, unit in self.unit_of.items()}
        endpoints.update({gate: self.bits[unit] for gate, unit in gate_unit.items()})
        self.forward = cone_masks(design, self.logic, endpoints, True)
        backward = cone_masks(design, self.logic, endpoints, False)
        single = {bit: unit for unit, bit in self.bits.items()}
        self.how = Counter()
        for name in self.logic:
            ahead, before = self.forward[name], backward[name]
            for label, mask in (("fan-out", ahead), ("fan-in", before), ("both", ahead & before)):
                if mask in single:
                    self.unit_of[name] = single[mask]
                    self.how[label] += 1
                    break

        self.line_of = {}
        for name in run.cells:
            if name in self.network:
                self.line_of[name] = "clock network"
            elif name in self.unused_spares:
                self.line_of[name] = "spares, unused"
            elif run.cells[name][0] in run.blocks:
                self.line_of[name] = "tiles"
            elif name in self.unit_of:
                self.line_of[name] = self.unit_of[name]
            elif design.kind(name) == "physical":
                self.line_of[name] = "physical"
            elif design.kind(name) == "register":
                self.line_of[name] = NOT_ASSIGNED[2]
            elif self.forward.get(name):
                self.line_of[name] = NOT_ASSIGNED[0]
            else:
                self.line_of[name] = NOT_ASSIGNED[1]
        self.members = defaultdict(list)
        for name, line in self.line_of.items():
            self.members[line].append(name)


def figures_section(run):
    figures = run.figures
    table_total = run.power_of(run.instances)
    rebuilt = table_total[3] + sum(run.added(name) for name in run.macros)
    verdict = next(item["text"] for item in run.power["items"] if item.get("name") == "total")
    rows = [[label, f"{figures[key]:.3f}"] for label, key in (
        ("total (power_mw)", "power_mw"), ("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
        ("leakage", "leakage_power_mw"), ("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
        ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"))]
    text = [heading("Sign-off figures", "="),
            f"The power check gives {verdict}, over {figures['workload_ns']:.3f} ns of activity.\n",
            table(["figure", "mW"], rows, "Figures of report.json")]

    rows = []
    for index, part in enumerate(("internal", "switching", "leakage")):
        figure = figures[f"{part}_power_mw"]
        rows.append([f"instances.tsv, {part}", mw(table_total[index]), f"{figure:.3f}",
                     f"{table_total[index] * 1e3 - figure:+.6f}"])
    rows.append(["instances.tsv, total", mw(table_total[3]), "", ""])
    for cell, count in sorted(run.macro_cells.items()):
        if cell in run.hardened:
            rows.append([f"{count} x {cell} at {mw(run.hardened[cell])} mW", mw(run.hardened[cell] * count), "", ""])
        if cell in run.allowance:
            rows.append([f"{count} x {cell} allowance of {mw(run.allowance[cell])} mW",
                         mw(run.allowance[cell] * count), "", ""])
    rows.append(["sum", mw(rebuilt), f"{figures['power_mw']:.3f}", f"{rebuilt * 1e3 - figures['power_mw']:+.6f}"])
    text.append(table(["part", "mW", "report.json", "difference"], rows, "The power table against the figures"))

    physical = sum(1 for cell, *_ in run.instances.values() if run.masters.get(cell, ("physical",))[0] == "physical")
    macro_total = run.total(run.macros)
    added = rebuilt - table_total[3]
    parts = figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]
    words = [f"instances.tsv holds {len(run.instances):,} leaf instances, of which {physical:,} are fill, decap, tap "
             "and end cells at 0 W. Its internal, switching and leakage columns add up to the figures of the same "
             "names, so those figures cover the power table alone."]
    for cell, count in sorted(run.macro_cells.items()):
        names = [name for name in run.macros if run.cells[name][0] == cell]
        if cell in run.hardened:
            words.append(f"The {count} instances of {cell} are rows of the table with {mw(run.total(names))} mW in "
                         f"all, and the sign-off counts each at the {mw(run.hardened[cell])} mW of that level's own "
                         "run, as its note says, in power_mw and macro_power_mw only. The note gives that figure to "
                         f"0.001 mW, so the sum can differ from power_mw by up to {mw(count * 0.0005e-3)} mW.")
        if cell in run.allowance:
            words.append(f"Each {cell} counts at its Liberty power ({mw(run.total(names) / count)} mW on average) "
                         f"plus the {mw(run.allowance[cell])} mW of power.macro_mw in the level's configuration "
                         f"({run.limits.name}).")
    words.append(f"The macro figure ({figures['macro_power_mw']:.3f} mW) is the macros' rows ({mw(macro_total)} mW) "
                 f"with those additions ({mw(added)} mW), a difference of "
                 f"{(macro_total + added) * 1e3 - figures['macro_power_mw']:+.6f} mW. Clock, sequential and "
                 f"combinational add up to {parts:.4f} mW, against {(table_total[3] - macro_total) * 1e3:.4f} mW for "
                 "the rest of the table.\n")
    text.append(" ".join(words))
    return "\n".join(text), rebuilt


def units_section(run, units, rebuilt):
    design = run.design
    order = units.names + ["clock network", "tiles", "spares, unused"] + NOT_ASSIGNED
    rows = []
    for line in order:
        names = units.members.get(line)
        if not names:
            continue
        totals = run.power_of(names)
        added = sum(run.added(name) for name in names)
        registers = sum(1 for name in names if design.kind(name) == "register")
        rows.append([line, len(names), registers, *(mw(value) for value in totals[:3]), mw(added) if added else "-",
                     mw(totals[3] + added), share((totals[3] + added) / rebuilt)])
    counted = [name for line in order for name in units.members.get(line, [])]
    added = sum(run.added(name) for name in counted)
    rows.append(["total", len(counted), len(units.registers), "", "", "", mw(added), mw(run.total(counted) + added),
                 share((run.total(counted) + added) / rebuilt)])

    loose = [name for line in NOT_ASSIGNED for name in units.members.get(line, [])]
    loose_power = run.total(loose)
    count = {line: len(units.members.get(line, [])) for line in NOT_ASSIGNED}
    text = [heading("Power by unit", "="),
            "Registers and macros belong to the unit whose instance name they carry (table below). Clock buffers and "
            "clock gates, with the gates' copies, form the clock network, found by tracing each clock from its port "
            "through buffers, inverters and gates to the register and macro clock pins. Every other cell goes to the "
            "unit of the registers that its output reaches through combinational cells, where those are of one unit, "
            "otherwise to the unit of the registers that reach its inputs, where those are of one unit, and otherwise "
            "to the one unit that both cones share. A clock gate's enable pin counts as a register of the unit that "
            "holds most of the registers behind that gate. Ports, pins of hardened blocks and unused spares end a "
            "cone without a unit. Spares that the layout uses are assigned like any other cell.\n",
            table(["unit", "instance names"], [[unit, f"``{pattern}``"] for unit, pattern in UNITS[run.level]]),
            f"Of the {len(units.logic):,} other cells, {units.how['fan-out']:,} were assigned by their fan-out, "
            f"{units.how['fan-in']:,} by their fan-in and {units.how['both']:,} by both. {len(loose):,} cells with "
            f"{mw(loose_power)} mW ({share(loose_power / rebuilt, 3)} of the total) are not assigned: "
            f"{count[NOT_ASSIGNED[0]]:,} feed registers of several units and are fed by none or several, "
            f"{count[NOT_ASSIGNED[1]]:,} reach no unit at all, and {count[NOT_ASSIGNED[2]]:,} are registers whose name "
            "matches no unit. The last table of this section gives their sources.\n",
            table(["unit", "cells", "registers", "internal mW", "switching mW", "leakage mW", "added mW", "total mW",
                   "share"], rows, f"Power of {run.level} by unit"),
            "The added column holds what the sign-off counts beside the power table, each hardened block's own "
            "figure and each SRAM's allowance. The clock network includes the switching power of the clock nets, "
            "which is counted at the cell that drives them, and the registers' clock-pin power stays with the "
            "registers. Fill, decap and tap cells are left out of the cell counts.\n"]

    def source(net):
        name, pin = design.driver(net)
        if name is None:
            return f"port {bus(pin)}" if pin else "no driver"
        if design.kind(name) == "macro":
            return f"{run.cells[name][0]} pin {bus(pin)}"
        return f"{units.unit_of[name]} cells" if name in units.unit_of else "other cells"

    # each cell not assigned, by the inputs of the first cell of its chain
    loose_set = set(loose)
    sources = defaultdict(list)
    for name in loose:
        if design.kind(name) == "register":
            sources["register of no unit"].append(name)
            continue
        start = name
        for _ in range(100):
            parents = [design.driver(net)[0] for _, net in design.inputs(start)]
            parents = [parent for parent in parents if parent in loose_set]
            if len(parents) != 1 or parents[0] == name:
                break
            start = parents[0]
        inputs = [net for _, net in design.inputs(start)]
        sources[", ".join(sorted({source(net) for net in inputs})) if inputs else "constant cell"].append(name)
    rows = []
    for label, names in sorted(sources.items(), key=lambda item: -len(item[1])):
        reached = [unit for unit in units.names if any(units.forward.get(name, 0) & units.bits[unit] for name in names)]
        reach = "no unit" if not reached else ", ".join(reached) if len(reached) < 3 else f"{len(reached)} units"
        rows.append([label, reach, len(names), mw(run.total(names))])
    if rows:
        text.append(table(["source of the chain", "reaches", "cells", "mW"], rows[:12],
                          "Cells not assigned, by the source of the chain that they lie on"))
    return "\n".join(text)


def classes_section(run, units):
    design = run.design
    figures = run.figures

    # clock network
    clock_rows = []
    for clock in run.clocks:
        groups = defaultdict(list)
        for name, found in units.network.items():
            if found != clock:
                continue
            if design.kind(name) == "clock_gate":
                groups["clock gate copies" if name.startswith("clone_") else "clock gates"].append(name)
            elif re.match(r"clock_(trunk|branch)_", name):
                groups["designed trunk and H-tree buffers"].append(name)
            elif name.startswith("clkbuf_macro"):
                groups["SRAM clock buffers"].append(name)
            elif name.startswith("clkbuf_"):
                groups["tree builder's buffers"].append(name)
            else:
                groups[f"other, {re.sub(r'[0-9]+', '#', name)}"].append(name)
        for label in ("designed trunk and H-tree buffers", "tree builder's buffers", "SRAM clock buffers",
                      "clock gates", "clock gate copies"):
            if label in groups:
                clock_rows.append(run.class_row(f"{clock}: {label}", groups.pop(label)))
        clock_rows += [run.class_row(f"{clock}: {label}", names) for label, names in sorted(groups.items())]
    clock_rows.append(run.class_row("clock network", list(units.network)))

    # flip-flops
    flops = defaultdict(list)
    for name in units.registers:
        if name in units.sinks:
            clock, gate = units.sinks[name]
            flops[f"{clock}, through a clock gate" if gate else f"{clock}, every cycle"].append(name)
        elif name in units.spares:
            flops["spare, clock tied off"].append(name)
        else:
            flops["on no clock"].append(name)
    flop_rows = [run.class_row(label, names) for label, names in sorted(flops.items())]
    flop_rows.append(run.class_row("flip-flops", units.registers))

    # inserted cells by the stage that they first stay from
    labels = [label for _, label in STAGES]
    inserted = defaultdict(list)
    for name in run.cells:
        present = [name in run.stage_names[label] for label in labels]
        if not present[-1]:
            stage = "after the final stage"
        else:
            first = len(labels) - 1
            while first > 0 and present[first - 1]:
                first -= 1
            stage = labels[first]
        if stage == labels[0] or name in units.spares or name in units.network or design.kind(name) == "physical":
            continue
        stem = "tie cells" if not design.inputs(name) else re.sub(r"\d+", "#", name)
        inserted[(labels.index(stage) if stage in labels else len(labels), stage, stem)].append(name)
    repair_rows = [run.class_row(f"{stage}: {stem}", names) for (_, stage, stem), names in sorted(inserted.items())]
    everything = [name for names in inserted.values() for name in names]
    repair_rows.append(run.class_row("inserted after the floorplan", everything))
    hold_rows = []
    for stage in labels[1:] + ["after the final stage"]:
        names = [name for (_, found, stem), group in inserted.items() if found == stage and stem.startswith("hold")
                 for name in group]
        if names:
            hold_rows.append(run.class_row(stage, names))

    # spares and threshold flavours
    spare_rows = [run.class_row("unused", sorted(units.unused_spares)),
                  run.class_row("used by the layout", sorted(units.used_spares))]
    flavours = defaultdict(list)
    for name, (cell, *_) in run.instances.items():
        found = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        if run.masters.get(cell, ("physical",))[0] == "physical":
            continue
        if found:
            flavours[FLAVOURS[found.group(1)]].append(name)
        elif name in run.cells and design.kind(name) == "macro":
            flavours[f"macro {cell}"].append(name)
        else:
            flavours["other"].append(name)
    leakage = run.power_of(run.instances)[2]
    flavour_rows = []
    for flavour in ["SLVT", "LVT", "RVT"] + sorted(key for key in flavours if key not in FLAVOURS.values()):
        if flavours.get(flavour):
            totals = run.power_of(flavours[flavour])
            flavour_rows.append([flavour, len(flavours[flavour]), mw(totals[2]), share(totals[2] / leakage),
                                 mw(totals[3])])

    network_total = run.total(units.network)
    flop_total = run.total(units.registers)
    text = [heading("Power by class of cell", "="),
            heading("Clock network", "-"),
            "Clock gates carry the RTL name of their ``orbg_clock_gate`` instance, and the copies that the tree "
            "builder makes of a gate are named ``clone_N_`` and the gate's name. The designed distribution's buffers "
            "are named ``clock_trunk_`` and ``clock_branch_``, the tree builder's ``clkbuf_``, and the SRAM clock "
            f"buffers ``clkbuf_macro``. The traced network holds {mw(network_total)} mW against the sign-off's clock "
            f"figure of {figures['clock_power_mw']:.4f} mW.\n",
            table(CLASS_HEADERS, clock_rows, "Clock buffers and clock gates"),
            heading("Flip-flops", "-"),
            "A flip-flop counts as clocked through a gate where its clock pin is reached from the port through a "
            "clock gate, and as clocked in every cycle otherwise. The flip-flops hold "
            f"{mw(flop_total)} mW against the sign-off's sequential figure of "
            f"{figures['sequential_power_mw']:.4f} mW.\n",
            table(CLASS_HEADERS, flop_rows, "Flip-flops by clock"),
            heading("Hold cells and repair buffers", "-"),
            "The repairs of placement, the clock tree, global route and the ECO stage give their cells the same "
            "names (the ECO stage's hold repair names its cells ``hold`` like the others), so the stage that "
            f"inserted a cell is taken from the stage DEFs in {run.stages_folder}. A cell belongs to the first stage "
            "from which it stays in every stage's layout up to the final one. Cells of the clock network and spares "
            "are counted in their own tables, constant cells are shown as tie cells, and every other name is shown "
            "by its stem, with each number as ``#``.\n",
            table(CLASS_HEADERS, hold_rows, "Hold cells (stem hold) by stage"),
            table(CLASS_HEADERS, repair_rows, "Cells inserted after the floorplan, by stage and name"),
            heading("Spares", "-"),
            "A spare counts as used where one of its outputs drives a cell other than a spare, or a used spare.\n",
            table(CLASS_HEADERS, spare_rows, "Spare cells"),
            heading("Threshold voltage", "-"),
            table(["flavour", "cells", "leakage mW", "leakage share", "total mW"], flavour_rows,
                  "Cells and leakage by threshold flavour (cell-name suffix)")]
    return "\n".join(text)


def activity_section(run, units):
    design = run.design
    duration = run.figures["workload_ns"] * 1e-9

    def toggles(pin):
        if pin not in run.activity:
            fail(f"the activity gives no figure for {pin}")
        return run.activity[pin][0] * duration

    def output_pin(name):
        master, pins = run.cells[name]
        outputs = [pin for pin in pins if run.masters[master][1].get(pin) == "OUTPUT"]
        if not outputs:
            fail(f"register {name} drives no net")
        return f"{name}.{outputs[0]}"

    cycles = {clock: run.figures["workload_ns"] / period for clock, (period, _) in run.clocks.items()}
    cycle_rows = [[clock, f"{period * 1e3:.1f}", f"{cycles[clock]:.1f}", f"{toggles(port) / 2:.1f}"]
                  for clock, (period, port) in run.clocks.items()]
    change = {name: toggles(output_pin(name)) / cycles[units.sinks[name][0]]
              for name in units.registers if name in units.sinks}

    # clock gates with their copies
    copies = defaultdict(list)
    for gate in units.gates:
        copies[gate_key(gate)].append(gate)
    gate_rows, enabled = [], {}
    for members in copies.values():
        originals = [gate for gate in members if not gate.startswith("clone_")]
        main = originals[0] if originals else sorted(members)[0]
        clock = units.network[main]
        shares = [toggles(f"{gate}.GCLK") / 2 / cycles[clock] for gate in members]
        enabled.update(zip(members, shares))
        flops = [name for gate in members for name in units.behind[gate]]
        largest = max((change[name] for name in flops), default=0.0)
        names = sorted({register_group(name) for name in flops})
        listed = ", ".join(names[:2]) + (f" and {len(names) - 2} more" if len(names) > 2 else "")
        spread = f"{100 * (max(shares) - min(shares)):.2f}"
        gate_rows.append([main, clock, len(members) - 1, share(enabled[main], 2), spread,
                          len(flops), share(largest, 2), listed, mw(run.total(members) + run.total(flops))])
    gate_rows.sort(key=lambda row: natural(row[0]))
    families = defaultdict(list)
    for row in gate_rows:
        families[bus(row[0])].append(row)
    family_rows = []
    for family, rows in sorted(families.items()):
        values = [float(row[3].rstrip("%")) for row in rows]
        family_rows.append([family, len(rows), sum(row[2] for row in rows), f"{min(values):.2f}%",
                            f"{sum(values) / len(values):.2f}%", f"{max(values):.2f}%", sum(row[5] for row in rows),
                            f"{sum(float(row[8]) for row in rows):.4f}"])

    # registers by name
    groups = defaultdict(list)
    for name in units.registers:
        if name in units.sinks:
            clock, gate = units.sinks[name]
            groups[(register_group(name), clock, gate is not None)].append(name)
    register_rows = {True: [], False: []}
    holding = []
    for (group, clock, gated), names in groups.items():
        values = [change[name] for name in names]
        upper = min(1.0, sum(values))
        clocked = max(enabled[units.sinks[name][1]] for name in names) if gated else 1.0
        power = run.total(names)
        row = [group, clock, len(names), share(clocked, 2), share(max(values), 2), share(upper, 2), mw(power)]
        register_rows[gated].append((power, row))
        if not gated and upper <= HOLD_LIMIT:
            holding.append((power, row))

    def by_power(rows):
        return [row for _, row in sorted(rows, key=lambda item: (-item[0], natural(item[1][0])))]

    register_headers = ["register", "clock", "bits", "clocked", "largest bit", "sum of bits", "mW"]
    text = [heading("Activity of the workload", "="),
            f"The activity covers {run.figures['workload_ns']:.3f} ns (workload_ns of the power check). A pin's toggle "
            "count is its density times that duration. The cycles of each clock are the duration over the clock's "
            "period, checked against half the toggles of the clock port.\n",
            table(["clock", "period ps", "cycles", "port toggles / 2"], cycle_rows, "Workload cycles"),
            heading("Clock gates", "-"),
            "A clock gate lets the clock through in a cycle where its output pulses, so its share of enabled cycles "
            "is half the toggles of its GCLK pin over the cycles of its clock. Copies take the enable of their gate, "
            "and the spread column of the last table gives the largest difference between a gate and its copies, in "
            "points of share. The power columns hold the gates and the registers behind them.\n",
            table(["gate family", "gates", "copies", "least enabled", "mean", "most enabled", "registers", "mW"],
                  family_rows, "Clock gates by family"),
            heading("Registers", "-"),
            "A register bit changes in a cycle where its output toggles, so its share is its output's toggles over "
            "the cycles of its clock. Bits are grouped by register name with every index as ``[*]``. For a group, the "
            "largest bit's share is a lower bound of the share of cycles in which any bit changes, and the sum of the "
            "bits' shares (at most 100%) is an upper bound. The clocked column is the share of cycles in which the "
            "group's clock pulses, which is the largest share of its gates for gated registers and 100% for the "
            "others.\n",
            table(register_headers, by_power(register_rows[False]), "Registers clocked in every cycle, by power"),
            f"{len(holding)} groups of registers clocked in every cycle change in at most {share(HOLD_LIMIT)} of the "
            f"cycles by the upper bound, and so hold in at least {share(1 - HOLD_LIMIT)} of them. Their registers draw "
            f"{mw(sum(power for power, _ in holding))} mW.\n",
            table(register_headers, by_power(holding), "Registers that hold while clocked"),
            table(register_headers, by_power(register_rows[True]), "Registers behind clock gates, by power"),
            heading("Every clock gate", "-"),
            table(["gate", "clock", "copies", "enabled", "spread", "registers", "largest bit", "register names", "mW"],
                  gate_rows, "Clock gates one by one, with the registers behind them")]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="sign-off run folder")
    parser.add_argument("level", choices=sorted(UNITS))
    parser.add_argument("--stages", type=Path,
                        help="the level's build folder with the stage DEFs (default build/LEVEL)")
    parser.add_argument("--out", type=Path, help="report file (default build/breakdown/RUN.rst)")
    parser.add_argument("--openroad", default="openroad", help="command that runs the netlist query")
    arguments = parser.parse_args()
    started = time.time()
    repository = Path(__file__).resolve().parent.parent
    stages_folder = arguments.stages or repository / "build" / arguments.level
    out = arguments.out or repository / "build" / "breakdown" / f"{arguments.run.name}.rst"

    run = Run(arguments.run, arguments.level, stages_folder, repository, arguments.openroad)
    units = Units(run)
    title = f"Power breakdown of {run.level}, sign-off run {run.folder.name}"
    figures, rebuilt = figures_section(run)
    sections = [f".. written by scripts/power_breakdown.py (make power-breakdown) from the sign-off run {run.folder.name}\n",
                f"{'=' * len(title)}\n{title}\n{'=' * len(title)}\n",
                figures,
                units_section(run, units, rebuilt),
                classes_section(run, units),
                activity_section(run, units),
                f"Written in {time.time() - started:.0f} s.\n"]
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(sections))

    loose = [name for line in NOT_ASSIGNED for name in units.members.get(line, [])]
    print(f"power_breakdown: {run.level} {run.figures['power_mw']:.3f} mW, table {mw(run.total(run.instances))} mW, "
          f"{len(loose)} cells with {mw(run.total(loose))} mW not assigned, report {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
