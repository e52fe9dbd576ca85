import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.loads = {}


# escaped names keep their backslash, so that the net \a[1] stays apart from bit 1 of the bus a
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [match.group(0) for match in TOKEN.finditer(text)]


def parse_range(stream, position):
    if stream[position] != "[":
        return None, position
    high = int(stream[position + 1])
    low = int(stream[position + 3])
    return (high, low), position + 5


def parse_expression(module, stream, position):
    # returns the bits, most significant first
    token = stream[position]
    if token == "{":
        bits = []
        position += 1
        while stream[position] != "}":
            part, position = parse_expression(module, stream, position)
            bits.extend(part)
            if stream[position] == ",":
                position += 1
        return bits, position + 1
    if token == ")":
        return [], position
    if "'" in token:
        width, value = token.split("'")
        digits = value[1:].replace("_", "")
        radix = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        number = int(digits, radix) if not re.search("[xXzZ]", digits) else 0
        return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))], position + 1
    name = token
    position += 1
    if position < len(stream) and stream[position] == "[":
        index = int(stream[position + 1])
        if stream[position + 2] == ":":
            low = int(stream[position + 3])
            step = -1 if index >= low else 1
            return [f"{name}[{i}]" for i in range(index, low + step, step)], position + 5
        return [f"{name}[{index}]"], position + 3
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)], position
    return [name], position


def parse_netlist(path, modules):
    stream = tokens(Path(path).read_text())
    position = 0
    while position < len(stream):
        if stream[position] != "module":
            position += 1
            continue
        module = Module(stream[position + 1])
        position = stream.index(";", position) + 1
        while stream[position] != "endmodule":
            keyword = stream[position]
            if keyword in ("input", "output", "inout", "wire"):
                width, position = parse_range(stream, position + 1)
                while True:
                    name = stream[position]
                    if width:
                        module.ranges[name] = width
                    if keyword != "wire":
                        module.ports[name] = (keyword, width)
                    position += 1
                    if stream[position] == ";":
                        break
                    position += 1
                position += 1
            elif keyword == "assign":
                target, position = parse_expression(module, stream, position + 1)
                source, position = parse_expression(module, stream, position + 1)
                for left, right in zip(target, source):
                    module.instances.append(("assign", f"assign {left}", {"A": right, "Y": left}))
                position += 1
            else:
                cell = keyword
                name = stream[position + 1]
                position += 2
                if stream[position] == "#":
                    raise SystemExit(f"scan_shift: parameters on {name} in {path} are not read")
                position += 1
                pins = {}
                while stream[position] != ")":
                    if stream[position] == ",":
                        position += 1
                        continue
                    pin = stream[position + 1]
                    bits, position = parse_expression(module, stream, position + 3)
                    position += 1
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                position += 2
                module.instances.append((cell, name, pins))
        for index, (cell, name, pins) in enumerate(module.instances):
            for pin, net in pins.items():
                module.loads.setdefault(net, []).append((index, pin))
        modules[module.name] = module
        position += 1
    return modules


def port_bits(module, name):
    direction, width = module.ports[name]
    if not width:
        return [name]
    high, low = width
    return [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.block_chains = {}

    def next_stops(self, module, net):
        # scan inputs reached from a net through buffers and inverters
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net) and net.split("[")[0] in module.ports:
                stops.append(("port", net, parity))
            for index, pin in module.loads.get(net, []):
                cell, name, pins = module.instances[index]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    stops.append(("flop", index, parity))
                elif cell in self.modules and re.fullmatch(r"scan_in\[\d+\]", pin):
                    stops.append(("block", (index, pin), parity))
                elif cell == "assign" and pin == "A":
                    pending.append((pins["Y"], parity))
                elif BUFFER.match(cell) and pin == "A" and "Y" in pins:
                    pending.append((pins["Y"], parity))
                elif INVERTER.match(cell) and pin == "A" and "Y" in pins:
                    pending.append((pins["Y"], parity ^ 1))
        return stops

    def walk(self, module, start, visited):
        # one chain from a scan input port: its length, its inversion and the port where it ends
        length = 0
        parity = 0
        net = start
        while True:
            stops = self.next_stops(module, net)
            if len(stops) != 1:
                places = ", ".join(str(stop[1]) for stop in stops) or "nothing"
                raise ChainError(f"{module.name} {start}: after {length} flops the chain reaches {places}")
            kind, target, inversion = stops[0]
            parity ^= inversion
            if kind == "port":
                return length, parity, target
            if kind == "flop":
                cell, name, pins = module.instances[target]
                if name in visited:
                    raise ChainError(f"{module.name} {start}: {name} is met twice")
                visited[name] = start
                length += 1
                parity ^= 1
                net = pins.get("QN")
                if net is None:
                    raise ChainError(f"{module.name} {start}: {name} has no QN net")
                continue
            index, pin = target
            cell, name, pins = module.instances[index]
            block_length, block_parity, block_end = self.block_chain(cell, pin)
            if name + "/" + pin in visited:
                raise ChainError(f"{module.name} {start}: {name}/{pin} is met twice")
            visited[name + "/" + pin] = start
            length += block_length
            parity ^= block_parity
            net = pins.get(block_end)
            if net is None:
                raise ChainError(f"{module.name} {start}: {name}/{block_end} is not connected")

    def block_chain(self, cell, pin):
        if cell not in self.block_chains:
            self.block_chains[cell] = {start: (length, parity, end) for start, end, length, parity in self.chains(self.modules[cell])}
        return self.block_chains[cell][pin]

    def chains(self, module):
        visited = {}
        chains = []
        for port in port_bits(module, "scan_in"):
            length, parity, end = self.walk(module, port, visited)
            chains.append((port, end, length, parity))
        flops = [name for cell, name, pins in module.instances if SCAN_FLOP.match(cell)]
        missing = [name for name in flops if name not in visited]
        if missing:
            raise ChainError(f"{module.name}: {len(missing)} of {len(flops)} scan flops are on no chain, such as {missing[0]}")
        # A spare flop has its clock tied off and stays out of the chains until a change wires it.
        tied = {net for cell, name, pins in module.instances if cell.startswith(("TIEHI", "TIELO")) for net in pins.values()}
        plain = [name for cell, name, pins in module.instances if FLOP.match(cell) and not SCAN_FLOP.match(cell)
                 and not cell.startswith("DFFASR") and pins.get("CLK") not in tied]
        if plain:
            raise ChainError(f"{module.name}: {len(plain)} flops without scan, such as {plain[0]}")
        for cell, name, pins in module.instances:
            if cell in self.modules:
                for pin in pins:
                    if re.fullmatch(r"scan_in\[\d+\]", pin) and name + "/" + pin not in visited:
                        raise ChainError(f"{module.name}: {name}/{pin} is on no chain")
        return chains


def cell_models(kit, output):
    # The kit's models hold RVT cells only, so LVT and SLVT copies are made under their names. Flop outputs
    # get 10 ps, so that no flop behind a clock gate or clock buffer takes its neighbour's new value.
    blocks = []
    for path in sorted(Path(kit).glob("asap7sc7p5t_*.v")) + [Path(kit) / "empty.v"]:
        text = path.read_text()
        for match in re.finditer(r"^(primitive\b.*?^endprimitive|module\b.*?^endmodule)", text, re.S | re.M):
            block = match.group(1)
            if block.startswith("module"):
                cell = block.split()[1]
                if FLOP.match(cell):
                    block = re.sub(r"buf \((QN?),", r"buf #0.01 (\1,", block)
                for flavour in ("R", "L", "SL"):
                    blocks.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", block))
            else:
                blocks.append(block)
    output.write_text("`timescale 1ns/10ps\n" + "\n\n".join(blocks) + "\n")


def testbench(module, design, chains, cycles, output):
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]] + design.get("more_resets", [])
    width = len(chains)
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  logic clock = 1'b0;",
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
        "",
        f"  {module.name} dut (",
    ]
    connections = []
    for name, (direction, range_) in module.ports.items():
        if name in clocks:
            value = "clock"
        elif name in ("scan_en", "test_mode"):
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif any(reset["port"] == name for reset in resets):
            reset = next(reset for reset in resets if reset["port"] == name)
            value = "1'b1" if reset["active"] == "low" else "1'b0"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  // new scan data at the falling edge, scan outputs seen just before the rising edge",
        "  initial begin",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        f"      for (int chain = 0; chain < {width}; chain++) begin",
        "        scan_in[chain] = $urandom_range(1, 0);",
        "      end",
        "      #4;",
        '      $display("shift %0d %b %b", cycle, scan_in, scan_out);',
        "      #1 clock = 1'b1;",
        "      #5 clock = 1'b0;",
        "    end",
        '    $display("shift done");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    output.write_text("\n".join(lines) + "\n")


def judge(log, chains, width):
    inputs = []
    outputs = []
    done = False
    for line in log.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["shift"] and len(fields) == 4:
            if len(fields[2]) != width or len(fields[3]) != width:
                raise ChainError(f"unreadable line in {log}: {line}")
            inputs.append(fields[2][::-1])
            outputs.append(fields[3][::-1])
        elif line.strip() == "shift done":
            done = True
    if not done:
        raise ChainError(f"the simulation did not finish, see {log}")
    failures = 0
    for position, (start, end, length, parity) in enumerate(chains):
        source = int(re.search(r"\[(\d+)\]", start).group(1))
        sink = int(re.search(r"\[(\d+)\]", end).group(1))
        seen = [row[sink] for row in outputs]
        sent = [row[source] for row in inputs]
        errors = []
        early = [cycle for cycle in range(min(length, len(seen))) if seen[cycle] not in "xX"]
        if early:
            errors.append(f"known at cycle {early[0]}, before the pattern can arrive")
        compared = 0
        for cycle in range(length, len(seen)):
            expected = str(int(sent[cycle - length]) ^ parity)
            if seen[cycle] != expected:
                errors.append(f"cycle {cycle} shows {seen[cycle]}, expected {expected}")
                break
            compared += 1
        measured = measure(sent, seen)
        polarity = "inverted" if parity else "true"
        if errors or compared <= max(chain[2] for chain in chains):
            failures += 1
            print(f"FAIL {start} -> {end}: {length} flops, {polarity}; {'; '.join(errors) or 'pattern too short'}; {measured}")
        else:
            print(f"pass {start} -> {end}: {length} flops, {polarity}, {compared} bits compared")
    return failures


def measure(sent, seen):
    # the delay and polarity at which the output follows the input, for the failure message
    known = [cycle for cycle, value in enumerate(seen) if value not in "xXzZ"]
    if not known:
        return "the output stays unknown"
    delay = known[0]
    for parity in (0, 1):
        if all(seen[c] == str(int(sent[c - delay]) ^ parity) for c in range(delay, len(seen))):
            return f"the output follows {delay} flops {'inverted' if parity else 'true'}"
    return f"the output is known from cycle {delay} but follows no fixed delay"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a hardened block")
    parser.add_argument("--model", action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    simulate = os.environ.get("SIMULATE")
    if not simulate:
        raise SystemExit("scan_shift: SIMULATE is not set; run it through make")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    modules = {}
    for entry in arguments.block:
        name, path = entry.split("=", 1)
        parse_netlist(path, modules)
        if name not in modules:
            raise SystemExit(f"scan_shift: {path} has no module {name}")
    blocks = dict(modules)
    parse_netlist(arguments.netlist, modules)
    top = modules[arguments.level]
    for name in list(modules):
        if name not in blocks and name != arguments.level:
            raise SystemExit(f"scan_shift: {arguments.netlist} holds module {name} besides {arguments.level}")

    # chains by structure
    tracer = Tracer(modules)
    try:
        chains = tracer.chains(top)
    except ChainError as error:
        print(f"FAIL {error}")
        return 1
    for start, end, length, parity in chains:
        if start.replace("scan_in", "scan_out") != end:
            print(f"FAIL {start} ends on {end}")
            return 1
    longest = max(chain[2] for chain in chains)
    print(f"{len(chains)} chains, {sum(chain[2] for chain in chains)} flops, longest {longest}")

    # simulation of a shift
    design = json.loads(Path(f"designs/{arguments.level}.json").read_text())
    cycles = 2 * longest + 64
    cell_models(Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell", out / "cells.v")
    testbench(top, design, chains, cycles, out / "scan_shift_tb.sv")
    sources = [str(out / "scan_shift_tb.sv"), arguments.netlist] + [entry.split("=", 1)[1] for entry in arguments.block]
    sources += arguments.model
    (out / "sources.txt").write_text("\n".join(sources) + "\n")
    (out / "libraries.txt").write_text(str(out / "cells.v") + "\n")
    log = out / "shift.log"
    command = simulate.split() + ["gates", "scan_shift_tb", str(log), str(out / "sources.txt"), str(out / "libraries.txt"), str(arguments.seed)]
    status = subprocess.run(command).returncode
    if status:
        print(f"FAIL the simulator ended with {status}, see {log}")
        return 1
    try:
        failures = judge(log, chains, len(chains))
    except ChainError as error:
        print(f"FAIL {error}")
        return 1
    print(f"scan shift: {len(chains) - failures} of {len(chains)} chains shift {cycles - longest} bits end to end")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
