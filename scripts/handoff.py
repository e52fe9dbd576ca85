import argparse
import hashlib
import json
import re
import shutil
import sys
import tomllib
from pathlib import Path

LEVELS = ("orbg_tile", "orbg_top")
VERDICT = re.compile(r"^SIGNOFF (\w+) (\S+): (\d+) passed(?:; not applicable: (.*))?$")


class Failure(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def require(folder, names):
    problems = []
    for name in names:
        path = folder / name
        if not path.is_file():
            problems.append("%s is missing" % path)
        elif path.stat().st_size == 0:
            problems.append("%s is empty" % path)
    return problems


# manifest of a package folder

def write_manifest(arguments):
    folder = Path(arguments.folder)
    problems = require(folder, arguments.files)
    if problems:
        raise Failure("; ".join(problems))
    lines = ["%s  %s\n" % (digest(folder / name), name) for name in arguments.files]
    (folder / "MANIFEST.new").write_text("".join(lines))
    (folder / "MANIFEST.new").replace(folder / "MANIFEST")
    print("handoff: %s: MANIFEST of %d files" % (folder, len(lines)))


def check_manifest(arguments):
    folder = Path(arguments.folder)
    if not folder.is_dir():
        raise Failure("%s is missing" % folder)
    problems = require(folder, list(arguments.files) + ["MANIFEST"])
    listed = {}
    if (folder / "MANIFEST").is_file():
        for number, line in enumerate((folder / "MANIFEST").read_text().splitlines(), start=1):
            match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
            if not match:
                problems.append("MANIFEST line %d is not a hash and a name: %r" % (number, line))
                continue
            listed[match.group(2)] = match.group(1)
    for name in arguments.files:
        if name not in listed:
            problems.append("%s is not in the MANIFEST" % name)
        elif (folder / name).is_file() and digest(folder / name) != listed[name]:
            problems.append("%s differs from its hash in the MANIFEST" % name)
    for name in sorted(set(listed) - set(arguments.files)):
        problems.append("the MANIFEST lists %s, which the package does not hold" % name)
    for path in sorted(folder.iterdir()):
        if path.name != "MANIFEST" and path.name not in arguments.files:
            problems.append("%s is no file of the package" % path)
    if problems:
        raise Failure("%s: %s" % (folder, "; ".join(problems)))
    print("handoff: %s holds the %d files of its MANIFEST, none empty" % (folder, len(arguments.files)))


# sign-off record

def packaged(root, path, layout=None):
    # The sign-off configuration names the build's files, and the package holds them under the level's name.
    parts = Path(path).parts
    if layout is not None and Path(path).parent == Path(layout[1]):
        level, name = layout[0], parts[-1]
    elif len(parts) == 3 and parts[0] == "build" and parts[1] in LEVELS and layout is None:
        level, name = parts[1], parts[2]
    elif len(parts) == 3 and parts[0] == "build" and parts[1] in LEVELS and parts[1] != layout[0]:
        level, name = parts[1], parts[2]
    else:
        return None
    renames = {"final.gds": level + ".gds", "final.def": level + ".def"}
    if name in renames:
        return root / level / renames[name]
    if name == level + ".lef" or re.fullmatch(re.escape(level) + r"_(slow|typical|fast)\.lib", name):
        return root / level / name
    return None


def verdict_line(output):
    lines = [line.rstrip() for line in Path(output).read_text(errors="replace").splitlines()]
    lines = [line for line in lines if line]
    if not lines:
        raise Failure("%s is empty" % output)
    return lines[-1]


def copy_record(arguments):
    root = Path(arguments.root)
    record = root / "signoff"
    record.mkdir(parents=True, exist_ok=True)
    for path in (arguments.report, arguments.output):
        if not Path(path).is_file():
            raise Failure("%s is missing: the record is taken from the last whole run of make signoff" % path)
    line = verdict_line(arguments.output)
    shutil.copyfile(arguments.report, record / ("%s_report.json" % arguments.level))
    (record / ("%s_verdict.txt" % arguments.level)).write_text(line + "\n")
    verify_record(arguments)


def verify_record(arguments):
    root = Path(arguments.root)
    level = arguments.level
    record = root / "signoff"
    problems = require(record, ["%s_report.json" % level, "%s_verdict.txt" % level])
    if problems:
        raise Failure("; ".join(problems))
    report = json.loads((record / ("%s_report.json" % level)).read_text())
    line = (record / ("%s_verdict.txt" % level)).read_text().strip()
    name = arguments.name or level
    layout = arguments.layout or "build/%s" % level

    # verdict
    if report.get("name") != name or report.get("top") != level:
        problems.append("the report is of %s (top %s)" % (report.get("name"), report.get("top")))
    if report.get("verdict") != "PASS":
        problems.append("the report's verdict is %s" % report.get("verdict"))
    if report.get("not_run"):
        problems.append("the report left out %s" % ", ".join(report["not_run"]))
    checks = report.get("checks") or {}
    passed = sorted(name for name, check in checks.items() if check.get("status") == "pass")
    absent = sorted(name for name, check in checks.items() if check.get("status") == "n/a")
    others = sorted(name for name in checks if name not in passed and name not in absent)
    if not checks:
        problems.append("the report has no checks")
    if others:
        problems.append("checks neither passed nor N/A: %s" % ", ".join(others))
    match = VERDICT.match(line)
    if not match:
        problems.append("the last line of the run is not a verdict: %r" % line)
    else:
        verdict, named_config, count, rest = match.groups()
        named = sorted(item.strip() for item in rest.split(",")) if rest else []
        if verdict != "PASS":
            problems.append("the run ended SIGNOFF %s" % verdict)
        if named_config != name:
            problems.append("the verdict line is of %s" % named_config)
        if int(count) != len(passed) or named != absent:
            problems.append("the verdict line (%s passed, N/A %s) is not of this report (%d passed, N/A %s)"
                            % (count, ", ".join(named), len(passed), ", ".join(absent)))

    # inputs
    inputs = report.get("inputs") or {}
    layouts = ["%s/final.gds" % layout, "%s/final.def" % layout]
    for path in layouts:
        if path not in inputs:
            problems.append("the report lists no hash of %s" % path)
    against = {"package": 0, "build or checkout": 0}
    for path, recorded in sorted(inputs.items()):
        local = packaged(root, path, (level, layout))
        where = "package"
        if local is None:
            local = Path(path)
            where = "build or checkout"
        if not local.is_file():
            problems.append("%s, an input of the record, is missing as %s" % (path, local))
            continue
        found = digest(local)
        if found != recorded:
            problems.append("%s is %s..., the record read %s... (%s)" % (local, found[:12], recorded[:12], path))
        against[where] += 1
    if problems:
        raise Failure("record of %s: %s" % (level, "; ".join(problems)))
    print("handoff: record of %s: %s; %d inputs equal to the record, %d in the package and %d in the build or "
          "checkout" % (level, line, len(inputs), against["package"], against["build or checkout"]))


# bumps of the supply mesh

def supply_rects(lef, layer):
    shapes = {}
    supplies = set()
    pin = current = None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            pin, current = words[1], None
            shapes[pin] = []
        elif pin is None:
            continue
        elif words[:1] == ["END"] and words[1:2] == [pin]:
            pin = None
        elif words[:1] == ["USE"] and words[1].rstrip(";") in ("POWER", "GROUND"):
            supplies.add(pin)
        elif words[:1] == ["LAYER"]:
            current = words[1]
        elif words[:1] == ["RECT"] and current == layer:
            shapes[pin].append(tuple(float(value) for value in words[1:5]))
    return {pin: shapes[pin] for pin in supplies}


def lef_size(lef):
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", Path(lef).read_text(), re.M)
    if not match:
        raise Failure("%s has no SIZE line" % lef)
    return float(match.group(1)), float(match.group(2))


def write_bumps(arguments):
    sources = tomllib.loads(Path(arguments.config).read_text()).get("power", {}).get("sources", {})
    if not sources:
        raise Failure("%s lists no supply sources" % arguments.config)
    rects = supply_rects(arguments.lef, "M9")
    width, height = lef_size(arguments.lef)
    problems = []
    bumps = []
    for net, points in sorted(sources.items()):
        if net not in rects:
            problems.append("%s has no supply pin %s" % (arguments.lef, net))
            continue
        by_strap = {}
        for layer, x, y in points:
            inside = [other for other, shapes in rects.items()
                      if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in shapes)]
            if layer != "M9" or inside != [net]:
                problems.append("%s point (%s, %s) on %s lies on the M9 pins of %s"
                                % (net, x, y, layer, ", ".join(inside) or "no net"))
            by_strap.setdefault(x, []).append(y)
        for x, heights in by_strap.items():
            heights.sort()
            group = [heights[0]]
            for y in heights[1:] + [None]:
                if y is not None and y - group[-1] <= 10:
                    group.append(y)
                    continue
                centre = (group[0] + group[-1]) / 2
                bumps.append((net, x, centre, len(group), group[0], group[-1]))
                group = [y]
    if problems:
        raise Failure("; ".join(problems))
    bumps.sort(key=lambda bump: (bump[2], bump[1]))
    lines = ["net,layer,x_um,y_um,y_um_mx,points,points_from_y_um,points_to_y_um"]
    for net, x, y, count, low, high in bumps:
        lines.append("%s,M9,%.3f,%.3f,%.3f,%d,%.3f,%.3f" % (net, x, y, height - y, count, low, high))
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    counts = {net: sum(1 for bump in bumps if bump[0] == net) for net in sources}
    print("handoff: %d bumps on M9 of a %.3f x %.3f um die (%s), every point on a strap of its own net"
          % (len(bumps), width, height, ", ".join("%s %d" % item for item in sorted(counts.items()))))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("manifest")
    command.add_argument("folder")
    command.add_argument("files", nargs="+")
    command.set_defaults(run=write_manifest)
    command = commands.add_parser("check")
    command.add_argument("folder")
    command.add_argument("files", nargs="+")
    command.set_defaults(run=check_manifest)
    command = commands.add_parser("record")
    command.add_argument("root")
    command.add_argument("level", choices=LEVELS)
    command.add_argument("report")
    command.add_argument("output")
    command.add_argument("--name", help="the sign-off configuration's name, the level's unless given")
    command.add_argument("--layout", help="the folder of the level's layout, build/LEVEL unless given")
    command.set_defaults(run=copy_record)
    command = commands.add_parser("verify")
    command.add_argument("root")
    command.add_argument("level", choices=LEVELS)
    command.add_argument("--name", help="the sign-off configuration's name, the level's unless given")
    command.add_argument("--layout", help="the folder of the level's layout, build/LEVEL unless given")
    command.set_defaults(run=verify_record)
    command = commands.add_parser("bumps")
    command.add_argument("config")
    command.add_argument("lef")
    command.add_argument("out")
    command.set_defaults(run=write_bumps)
    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except (Failure, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print("handoff: FAIL %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
