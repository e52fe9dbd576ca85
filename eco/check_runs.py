"""Compares each run of a bench script's output with the outcome expected of it."""

import argparse
import re
import sys

RUN_LINE = re.compile(r"^test=(\S+?)(,\S*)?\s+(pass|FAIL)\s")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="output of tests/run_bench.sh")
    parser.add_argument("--pass", dest="passing", nargs="*", default=[], metavar="TEST")
    parser.add_argument("--fail", dest="failing", nargs="*", default=[], metavar="TEST")
    args = parser.parse_args()

    expected = {name: "pass" for name in args.passing}
    expected.update({name: "FAIL" for name in args.failing})
    if not expected or len(expected) != len(args.passing) + len(args.failing):
        sys.exit("check_runs: every test must be expected once, to pass or to fail")

    seen = {}
    summary = None
    with open(args.log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = RUN_LINE.match(line)
            if match:
                name = match.group(1)
                if name in seen:
                    sys.exit("check_runs: test=%s ran twice" % name)
                seen[name] = match.group(3)
            match = SUMMARY.match(line)
            if match:
                summary = (int(match.group(1)), int(match.group(2)))

    errors = []
    for name, outcome in sorted(expected.items()):
        if name not in seen:
            errors.append("test=%s did not run" % name)
        elif seen[name] != outcome:
            errors.append("test=%s: %s where %s was expected" % (name, seen[name], outcome))
        else:
            print("test=%-12s %s as expected" % (name, outcome))
    errors += ["test=%s ran but was not expected" % name for name in sorted(set(seen) - set(expected))]
    counts = (list(seen.values()).count("pass"), list(seen.values()).count("FAIL"))
    if summary != counts:
        errors.append("the summary line %s does not match the runs %s" % (summary, counts))

    for error in errors:
        print("check_runs: FAIL %s" % error)
    if errors:
        sys.exit(1)
    print("check_runs: %d runs as expected (%d pass, %d fail)" % (len(seen), counts[0], counts[1]))


if __name__ == "__main__":
    main()
