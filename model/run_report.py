"""Runs a batch needs and run queue occupancy for the pattern generator."""

import argparse
import importlib
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from orbg_model import MAX_CAP, runs  # noqa: E402

DEFAULT_TILES = (12, 16)
DEFAULT_LEADS = (22, 48)
DEFAULT_RATES = (3, 4, 5, 6)
DEFAULT_DEPTH = 32
SAME_CLASS_LIMIT = 4
SCHEDULE_LIMIT = 100000


def table_queries(tiles):
    return 192 + 6 * tiles


def run_owner(cap):
    owner = []
    for index, run in enumerate(runs(cap)):
        owner.extend([index] * run.length)
    return owner


def batch_needs(tiles, cap=MAX_CAP):
    """(first run, last run) for every batch up to the cap."""
    owner = run_owner(cap)
    batches = (cap + tiles - 1) // tiles
    return [(owner[b * tiles], owner[min(cap, (b + 1) * tiles) - 1]) for b in range(batches)]


def table_runs(tiles, cap=MAX_CAP):
    owner = run_owner(cap)
    return owner[min(cap, table_queries(tiles)) - 1] + 1


def run_shape(run):
    """(W, w) of a run's first pattern."""
    if run.a is None:
        return 0, 0
    if run.s is None:
        return run.a + 1, 1
    flips = len(run.prefix) + 2
    return sum(run.prefix) + run.s + flips, flips


# stepper rates

# An emit function returns how many runs the stepper puts out in one cycle
# when pending[index] is the next run it owes, 0 for a cycle without output.

def constant_rate(rate):
    def emit(pending, index):
        return min(rate, len(pending) - index)
    return emit


def same_class(limit):
    """Up to `limit` runs a cycle, all of the same (W, w) as the first."""
    def emit(pending, index):
        shape = run_shape(pending[index])
        count = 1
        while (count < limit and index + count < len(pending)
               and run_shape(pending[index + count]) == shape):
            count += 1
        return count
    return emit


def supply_schedule(tiles, emit, cap=MAX_CAP):
    """Runs the stepper puts out in each of its cycles, from the first run after the table."""
    pending = runs(cap)[table_runs(tiles, cap):]
    schedule = []
    index = 0
    while index < len(pending):
        count = emit(pending, index)
        if count < 0 or len(schedule) >= SCHEDULE_LIMIT:
            raise ValueError("stepper rate gives no progress")
        schedule.append(count)
        index += count
    return schedule


# run queue

def queue_model(tiles, schedule, lead, depth, cap=MAX_CAP):
    """Issue every batch up to the cap through a run queue of `depth` entries.

    Batch b issues in cycle b unless it starves, and every later batch then
    slips. The stepper starts `lead` cycles before the first batch that needs
    a stepper run and pushes schedule[i] runs in its i-th cycle. A group is
    pushed whole, only when the queue has room for it at the start of the
    cycle, and is usable from the next cycle. A run leaves at the end of the
    cycle in which the last batch that needs it issues.
    """
    needs = batch_needs(tiles, cap)
    table = table_runs(tiles, cap)
    first = next((b for b, (_, last) in enumerate(needs) if last >= table), len(needs))
    last_user = {}
    for b, (low, high) in enumerate(needs):
        for index in range(max(low, table), high + 1):
            last_user[index] = b

    supplied = table
    occupancy = 0
    peak = 0
    step = 0
    batch = 0
    starved = set()
    stall_cycles = 0
    deadlock = False
    cycle = min(0, first - lead)
    while batch < len(needs):
        issue = cycle >= 0 and needs[batch][1] < supplied
        if cycle >= 0 and not issue:
            starved.add(batch)
            stall_cycles += 1

        pushed = 0
        if cycle >= first - lead and step < len(schedule) and depth - occupancy >= schedule[step]:
            pushed = schedule[step]
            step += 1
        elif not issue and cycle >= 0:
            deadlock = True
            break

        retired = 0
        if issue:
            low, high = needs[batch]
            retired = sum(1 for index in range(max(low, table), high + 1)
                          if last_user[index] == batch)
            batch += 1
        supplied += pushed
        occupancy += pushed - retired
        peak = max(peak, occupancy)
        cycle += 1

    return {
        "table": table, "first": first, "starved": sorted(starved),
        "stall_cycles": stall_cycles, "peak": peak, "deadlock": deadlock,
        "last_issue": cycle - 1,
    }


def smallest_depth(tiles, schedule, lead, cap=MAX_CAP):
    """Smallest queue without a starved batch, None if no depth is enough."""
    def clean(depth):
        outcome = queue_model(tiles, schedule, lead, depth, cap)
        return not outcome["starved"] and not outcome["deadlock"]

    high = len(runs(cap))
    if not clean(high):
        return None
    low = 0
    while high - low > 1:
        middle = (low + high) // 2
        if clean(middle):
            high = middle
        else:
            low = middle
    return high


# report

def describe(outcome):
    if outcome["deadlock"]:
        return "deadlock (queue too small for one batch)"
    if not outcome["starved"]:
        return "none"
    return "%d batches, first %d, %d stall cycles" % (
        len(outcome["starved"]), outcome["starved"][0], outcome["stall_cycles"])


def report_tiles(tiles, leads, rates, depth, steppers, cap, lines):
    needs = batch_needs(tiles, cap)
    spans = [high - low + 1 for low, high in needs]
    table = table_runs(tiles, cap)
    total = len(runs(cap))
    first = next(b for b, (_, last) in enumerate(needs) if last >= table)

    lines.append("TILES = %d" % tiles)
    lines.append("")
    lines.append("  batches up to the cap        %d" % len(needs))
    lines.append("  runs up to the cap           %d" % total)
    lines.append("  table runs (queries 1..%d)  %d" % (table_queries(tiles), table))
    lines.append("  stepper runs                 %d" % (total - table))
    lines.append("  first batch needing stepper  %d" % first)
    lines.append("  runs a batch needs           max %d, mean %.2f" % (max(spans), sum(spans) / len(spans)))
    lines.append("  new runs a batch             mean %.2f over all batches, %.2f from batch %d"
                 % (total / len(needs), (total - table) / (len(needs) - first), first))
    lines.append("  widest batch                 %d (queries %d..%d)"
                 % (spans.index(max(spans)), spans.index(max(spans)) * tiles + 1,
                    spans.index(max(spans)) * tiles + tiles))
    lines.append("")
    lines.append("  runs needed   batches")
    histogram = Counter(spans)
    for count in sorted(histogram):
        lines.append("  %11d   %7d" % (count, histogram[count]))
    lines.append("")

    supplies = [("constant %d" % rate, supply_schedule(tiles, constant_rate(rate), cap)) for rate in rates]
    supplies += [(name, supply_schedule(tiles, emit, cap)) for name, emit in steppers]
    for lead in leads:
        lines.append("  stepper starts %d cycles before batch %d, queue depth %d" % (lead, first, depth))
        lines.append("")
        lines.append("  %-22s  %-44s  %4s  %9s" % ("stepper rate", "starved before the cap", "peak",
                                                  "min depth"))
        for name, schedule in supplies:
            outcome = queue_model(tiles, schedule, lead, depth, cap)
            minimum = smallest_depth(tiles, schedule, lead, cap)
            lines.append("  %-22s  %-44s  %4d  %9s" % (name, describe(outcome), outcome["peak"],
                                                      minimum if minimum else "none"))
        lines.append("")


LEGEND = [
    "A batch needs every run that overlaps its queries. The runs of queries 1 to",
    "192 + 6 * TILES come from the table and later runs from the stepper through",
    "the run queue. Batch b issues in cycle b unless it starves. The stepper puts",
    "a cycle's runs into the queue whole when they fit, usable from the next cycle,",
    "and a run leaves after the last batch that needs it. Peak is the highest",
    "occupancy at the given depth, and min depth the smallest queue with no",
    "starved batch before the cap.",
]


def load_stepper(text):
    module_name, _, function_name = text.partition(":")
    sys.path.insert(0, os.getcwd())
    module = importlib.import_module(module_name)
    return text, getattr(module, function_name)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tiles", type=int, nargs="+", default=list(DEFAULT_TILES))
    parser.add_argument("--lead", type=int, nargs="+", default=list(DEFAULT_LEADS))
    parser.add_argument("--rate", type=int, nargs="+", default=list(DEFAULT_RATES))
    parser.add_argument("--depth", type=int, default=DEFAULT_DEPTH)
    parser.add_argument("--cap", type=int, default=MAX_CAP)
    parser.add_argument("--stepper", action="append", default=[],
                        help="MODULE:FUNCTION giving emit(pending, index)")
    parser.add_argument("--output")
    args = parser.parse_args(argv)

    steppers = [("same (W, w), up to %d" % SAME_CLASS_LIMIT, same_class(SAME_CLASS_LIMIT))]
    steppers += [load_stepper(text) for text in args.stepper]

    lines = []
    if args.output:
        lines.append("Generated by python3 model/run_report.py --output %s, do not edit." % args.output)
        lines.append("")
    lines += LEGEND + [""]
    for tiles in args.tiles:
        report_tiles(tiles, args.lead, args.rate, args.depth, steppers, args.cap, lines)

    text = "\n".join(lines).rstrip() + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
