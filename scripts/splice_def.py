#!/usr/bin/env python3
"""usage: scripts/splice_def.py PATCHED_DEF SCRATCH_DEF NET_LIST OUT_DEF"""

import re
import sys

ENTRY = re.compile(r"^\s+- (\S+)")
STATEMENT = re.compile(r"^\s+(?:\+ (ROUTED|FIXED|COVER|NOSHIELD)|NEW) (.*?)\s*;?\s*$")
PIN = re.compile(r"\( (\S+) (\S+) \)")
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)((?: -?\d+)?) \)")


def fail(message):
    sys.exit(f"splice_def: FAIL {message}")


def nets_section(path):
    """Lines of the file, and the NETS entries as {name: (first, last)} line ranges."""
    with open(path, newline="") as handle:
        lines = handle.read().split("\n")
    starts = [index for index, line in enumerate(lines) if line.startswith("NETS ")]
    ends = [index for index, line in enumerate(lines) if line.startswith("END NETS")]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        fail(f"{path} has no single NETS section")
    entries = {}
    name = None
    for index in range(starts[0] + 1, ends[0]):
        match = ENTRY.match(lines[index])
        if match:
            name = match.group(1)
            if name in entries:
                fail(f"net {name} appears twice in {path}")
            entries[name] = [index, index + 1]
        elif name is None:
            fail(f"cannot read line {index + 1} of {path}")
        else:
            entries[name][1] = index + 1
    return lines, starts[0], ends[0], entries


def meaning(lines, path, name):
    """Pins and wiring of an entry, with the points written out in full."""
    pins = set()
    wiring = []
    kind = None
    for line in lines:
        match = STATEMENT.match(line)
        if not match:
            if wiring:
                fail(f"cannot read '{line.strip()}' of net {name} in {path}")
            pins.update(PIN.findall(line.split(" + ")[0]))
            continue
        kind = match.group(1) or kind
        words = []
        last = None
        for part in re.split(r"(\( [^)]* \))", match.group(2)):
            point = POINT.fullmatch(part)
            if point and words[-1:] != ["RECT"]:
                x, y = point.group(1), point.group(2)
                if last is not None:
                    x = last[0] if x == "*" else x
                    y = last[1] if y == "*" else y
                last = (x, y)
                words.append(f"( {x} {y}{point.group(3)} )")
            else:
                words.extend(part.split())
        wiring.append((kind, " ".join(words)))
    return pins, sorted(wiring)


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    patched_path, scratch_path, list_path, out_path = sys.argv[1:5]
    with open(list_path) as handle:
        listed = {line.strip() for line in handle if line.strip()}
    if not listed:
        fail(f"{list_path} lists no net")

    patched, _, _, patched_entries = nets_section(patched_path)
    scratch, _, _, scratch_entries = nets_section(scratch_path)
    for name in sorted(listed):
        for path, entries in ((patched_path, patched_entries), (scratch_path, scratch_entries)):
            if name not in entries:
                fail(f"listed net {name} is not in {path}")

    extra = sorted(set(scratch_entries) ^ set(patched_entries))
    if extra:
        fail(f"the two files hold different nets, first {', '.join(extra[:5])}")

    # every net against the patched DEF
    differ = []
    for name, (first, last) in patched_entries.items():
        start, end = scratch_entries[name]
        if patched[first:last] == scratch[start:end]:
            continue
        old_pins, old_wiring = meaning(patched[first:last], patched_path, name)
        new_pins, new_wiring = meaning(scratch[start:end], scratch_path, name)
        if old_pins != new_pins:
            fail(f"net {name} has other pins in {scratch_path}")
        if name not in listed and old_wiring != new_wiring:
            differ.append(name)
    if differ:
        fail(f"{len(differ)} unlisted nets have other wiring in {scratch_path}, first {', '.join(differ[:5])}")

    # layers of the wiring that the listed nets gained and lost
    gained, lost = set(), set()
    for name in listed:
        first, last = patched_entries[name]
        start, end = scratch_entries[name]
        old_wiring = set(meaning(patched[first:last], patched_path, name)[1])
        new_wiring = set(meaning(scratch[start:end], scratch_path, name)[1])
        for layers, statements in ((gained, new_wiring - old_wiring), (lost, old_wiring - new_wiring)):
            for kind, text in statements:
                words = text.split()
                via = re.fullmatch(r"VIA(\d)(\d)\w*", words[-1]) if words else None
                layers.add(f"V{via.group(1)}" if via else words[0])

    out = []
    position = 0
    replaced = 0
    for name, (first, last) in sorted(patched_entries.items(), key=lambda item: item[1][0]):
        if name not in listed:
            continue
        start, end = scratch_entries[name]
        if not scratch[end - 1].rstrip().endswith(";"):
            fail(f"net {name} does not end in a semicolon in {scratch_path}")
        out.extend(patched[position:first])
        out.extend(scratch[start:end])
        position = last
        replaced += 1
    out.extend(patched[position:])
    with open(out_path, "w", newline="") as handle:
        handle.write("\n".join(out))
    print(f"splice_def: {out_path}, {replaced} nets from {scratch_path}, all else from {patched_path}")
    order = lambda layer: (int(layer[1:]), layer[0]) if re.fullmatch(r"[MV]\d", layer) else (99, layer)
    print(f"splice_def: wiring added on {', '.join(sorted(gained, key=order)) or 'no layer'}, "
          f"taken off {', '.join(sorted(lost, key=order)) or 'no layer'}")


if __name__ == "__main__":
    main()
