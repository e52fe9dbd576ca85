"""Writes the design description of the patched copy, with every path given from the project's root."""

import argparse
import json
import os


def moved(root, paths):
    return [os.path.normpath(os.path.join(root, path)) for path in paths]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the frozen design description")
    parser.add_argument("copy", help="the patched copy, from the project's root")
    parser.add_argument("output")
    parser.add_argument("--run", action="append", default=[], help="a bench run added to the frozen ones")
    parser.add_argument("--files-from", help="another description whose RTL files are taken as they stand")
    args = parser.parse_args()

    with open(args.base) as handle:
        design = json.load(handle)
    bench = design["bench"]
    if bench["data"] != ["tests/cases"]:
        raise SystemExit("design.py: the bench reads %s, where tests/cases was expected" % bench["data"])

    if args.files_from:
        with open(args.files_from) as handle:
            design["files"] = json.load(handle)["files"]
    else:
        design["files"] = moved(args.copy, design["files"])
    design["inc"] = moved(args.copy, design["inc"])
    design["spec"] = os.path.join(args.copy, design["spec"])
    design["model"] = os.path.join(args.copy, design["model"])

    # the bench reads its cases from tests/cases unless +cases= names another folder
    cases = os.path.join(args.copy, "tests/cases")
    bench["files"] = moved(args.copy, bench["files"])
    bench["inc"] = moved(args.copy, bench["inc"])
    bench["data"] = [cases]
    bench["plusargs"] = ["%s +cases=%s" % (run, cases) for run in bench["plusargs"] + args.run]

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
