#!/usr/bin/env python3
"""usage: scripts/hold_study.py FLOW_TSV CELLS_TSV SIGNOFF_STA_TSV FLAT_TSV WINDOW_PS OUT"""

import statistics
import sys
from collections import defaultdict
from pathlib import Path


def fail(message):
    print(f"hold_study: FAIL {message}")
    sys.exit(1)


def rows(path, columns):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        fail(f"{path} does not start with the columns {' '.join(columns)}")
    table = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path}:{number}: unparsed line: {line}")
        table.append(dict(zip(columns, fields)))
    return table


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: {text!r} is not a number")


def endpoint_class(name, cell, pin):
    if cell.startswith("fakeram"):
        return "SRAM input"
    if cell == "orbg_tile":
        return "tile input"
    if cell == "port":
        return "output port"
    if pin == "SI":
        return "scan input of a flip-flop (SI)"
    if pin == "D":
        return "data input of a flip-flop (D)"
    return "cell input (chain ends at another cell)"


def spread(values):
    if not values:
        return "-", "-", "-"
    return f"{min(values):+.1f}", f"{statistics.median(values):+.1f}", f"{max(values):+.1f}"


def main():
    if len(sys.argv) != 7:
        fail(__doc__)
    flow_file, cells_file, signoff_file, flat_file, window_text, out_file = sys.argv[1:]
    window = number(window_text, "window")

    flow = {row["endpoint"]: row for row in rows(flow_file, ["endpoint", "slack_ps", "skew_ps", "hold_time_ps"])}
    cells = rows(cells_file, ["head", "endpoint", "cell", "pin", "chain_cells"])
    flat = {}
    for row in rows(flat_file, ["mode", "endpoint", "slack_ps"]):
        if row["mode"] == "func":
            flat[row["endpoint"]] = number(row["slack_ps"], flat_file)

    # sign-off hold slack of every endpoint, in ns in its table
    signoff = {}
    if not Path(signoff_file).is_file():
        fail(f"{signoff_file} is missing")
    for number_, line in enumerate(Path(signoff_file).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "min":
            continue
        if len(fields) < 7:
            fail(f"{signoff_file}:{number_}: unparsed line: {line}")
        if fields[2] != "hold":
            continue
        slack = number(fields[4], f"{signoff_file}:{number_}") * 1000.0
        signoff[fields[5]] = min(slack, signoff.get(fields[5], slack))
    if not flow or not cells or not signoff or not flat:
        fail("an input holds no endpoint")

    # hold cells by the kind of pin at the end of their chain
    # A chain's cells are counted once, at the first end that it reaches.
    chains = defaultdict(lambda: [0, 0])
    seen_heads = set()
    for row in cells:
        kind = endpoint_class(row["endpoint"], row["cell"], row["pin"])
        chains[kind][0] += 1
        if row["head"] not in seen_heads:
            seen_heads.add(row["head"])
            chains[kind][1] += int(row["chain_cells"])

    # the same endpoints in the three timers
    critical = [name for name, row in flow.items() if number(row["slack_ps"], flow_file) <= window]
    pairs_signoff = []
    pairs_flat = []
    skews = defaultdict(list)
    for name in critical:
        slack = number(flow[name]["slack_ps"], flow_file)
        kind = "scan input (SI)" if name.endswith("/SI") else "other"
        skews[kind].append(number(flow[name]["skew_ps"], flow_file))
        if name in signoff:
            pairs_signoff.append(slack - signoff[name])
        if name in flat:
            pairs_flat.append(slack - flat[name])
    if not pairs_signoff or not pairs_flat:
        fail("no endpoint of the flow's list is in the sign-off or the flat table")

    lines = [
        ".. written by scripts/hold_study.py (make hold-study)",
        "",
        "Hold study of the top",
        "=====================",
        "",
        f"The flow lists {len(flow)} endpoints within {window:.0f} ps of zero hold slack at the fast corner, and the "
        f"final layout holds {sum(value[1] for value in chains.values())} hold cells.",
        "",
        ".. table:: Hold-cell chains by the pin that they end at",
        "",
        "   ==========================================  ======  =====",
        "   pin                                         chains  cells",
        "   ==========================================  ======  =====",
    ]
    for kind, (count, total) in sorted(chains.items(), key=lambda item: -item[1][1]):
        lines.append(f"   {kind:<42}  {count:>6}  {total:>5}")
    lines += ["   ==========================================  ======  =====", ""]

    lines += [
        ".. table:: Clock skew on the endpoints within the window (capture minus launch arrival, negative when "
        "the capture clock is later)",
        "",
        "   ===============  =========  ==========  ==========  ==========",
        "   endpoints        count      least ps    median ps   largest ps",
        "   ===============  =========  ==========  ==========  ==========",
    ]
    for kind, values in sorted(skews.items()):
        least, median, largest = spread(values)
        lines.append(f"   {kind:<15}  {len(values):>9}  {least:>10}  {median:>10}  {largest:>10}")
    lines += ["   ===============  =========  ==========  ==========  ==========", ""]

    lines += [
        ".. table:: Flow's hold slack minus the other timers' on the same endpoints, fast corner",
        "",
        "   =========================  =========  ==========  ==========  ==========",
        "   against                    endpoints  least ps    median ps   largest ps",
        "   =========================  =========  ==========  ==========  ==========",
    ]
    least_flow = min(number(flow[name]["slack_ps"], flow_file) for name in critical)
    near = [name for name in critical if number(flow[name]["slack_ps"], flow_file) <= least_flow + 5.0]
    near_signoff = [number(flow[name]["slack_ps"], flow_file) - signoff[name] for name in near if name in signoff]
    near_flat = [number(flow[name]["slack_ps"], flow_file) - flat[name] for name in near if name in flat]
    for label, values in (("sign-off", pairs_signoff), ("flat timing", pairs_flat),
                          (f"sign-off, {len(near)} nearest", near_signoff), (f"flat, {len(near)} nearest", near_flat)):
        least, median, largest = spread(values)
        lines.append(f"   {label:<25}  {len(values):>9}  {least:>10}  {median:>10}  {largest:>10}")
    lines += ["   =========================  =========  ==========  ==========  ==========", ""]

    worst_signoff = min(signoff[name] for name in critical if name in signoff)
    worst_flat = min(flat[name] for name in critical if name in flat)
    lines.append(f"On these endpoints the least hold slack is {worst_signoff:.1f} ps at sign-off and "
                 f"{worst_flat:.1f} ps in flat timing.")
    Path(out_file).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
