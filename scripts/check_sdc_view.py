#!/usr/bin/env python3
"""Port slack of the SDC views against the working constraints"""

import argparse
import sys

TOLERANCE_NS = 0.001

# Port groups left without a check by an exception of the working constraints
UNCHECKED = {("core_rst_n", "hold"): "false path"}


def read_table(path):
    header = None
    rows = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if line.startswith("# mode "):
                words = line[2:].split()
                header = dict(zip(words[0::2], words[1::2]))
                continue
            fields = line.split("\t")
            if len(fields) != 4 or fields[1] not in ("setup", "hold"):
                raise ValueError(f"{path}:{number}: unparsed line: {line!r}")
            group, check, slack, endpoint = fields
            rows[(group, check)] = (None if slack == "none" else float(slack), endpoint)
    if header is None or not rows:
        raise ValueError(f"{path}: no header or no rows")
    return header, rows


def compare(working_path, view_path):
    working_header, working = read_table(working_path)
    view_header, view = read_table(view_path)
    mode, corner = working_header["mode"], working_header["corner"]
    if (view_header["mode"], view_header["corner"]) != (mode, corner):
        raise ValueError(f"{view_path}: mode or corner differs from {working_path}")
    failures = 0
    for key in working.keys() | view.keys():
        if key not in working or key not in view:
            print(f"check sdc view: {mode} {corner} {key[0]} {key[1]}: in one table only")
            failures += 1
    for key in sorted(working.keys() & view.keys(), key=lambda key: list(working).index(key)):
        group, check = key
        working_slack, view_slack = working[key][0], view[key][0]
        if working_slack is None or view_slack is None:
            difference = "-"
            both_none = working_slack is None and view_slack is None
            if both_none and key in UNCHECKED:
                verdict = f"ok ({UNCHECKED[key]})"
            else:
                verdict = "FAIL (no path)"
                failures += 1
        else:
            delta = view_slack - working_slack
            difference = f"{delta * 1000:+.2f}"
            if abs(delta) > TOLERANCE_NS:
                verdict = "FAIL"
                failures += 1
            else:
                verdict = "ok"
        shown = ["none" if slack is None else f"{slack:.4f}" for slack in (working_slack, view_slack)]
        print(f"{mode:6} {corner:16} {group:19} {check:6} {shown[0]:>10} {shown[1]:>10} {difference:>9}  {verdict}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="pairs of slack tables: working, then view")
    arguments = parser.parse_args()
    if len(arguments.tables) % 2:
        parser.error("give the tables in pairs")
    print(f"{'mode':6} {'corner':16} {'port group':19} {'check':6} {'working':>10} {'view':>10} {'diff (ps)':>9}")
    failures = 0
    try:
        for working_path, view_path in zip(arguments.tables[0::2], arguments.tables[1::2]):
            failures += compare(working_path, view_path)
    except (OSError, ValueError, KeyError) as error:
        print(f"check sdc view: FAIL, cannot read: {error}")
        return 1
    if failures:
        print(f"check sdc view: FAIL, {failures} rows differ by more than {TOLERANCE_NS * 1000:.0f} ps or have no path")
        return 1
    print(f"check sdc view: PASS, every port group within {TOLERANCE_NS * 1000:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
