#!/usr/bin/env python3
"""Wire capacitance estimated at global route against the sign-off extraction."""

import statistics
import sys

SMALLEST_PF = 0.002
LONGEST_NETS = 2000


def fail(reason):
    print(f"wire estimates: FAIL, {reason}")
    sys.exit(1)


# Read the total wire capacitance of each net from a SPEF without pin capacitance
def read_spef(path):
    names = {}
    totals = {}
    unit = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*DESIGN_FLOW" and '"PIN_CAP' in line and "NONE" not in line:
                fail(f"{path} counts pin capacitance into its totals")
            if fields[0] == "*C_UNIT":
                scale = {"PF": 1.0, "FF": 1e-3}.get(fields[2])
                if scale is None:
                    fail(f"unknown capacitance unit {fields[2]} in {path}")
                unit = float(fields[1]) * scale
            elif fields[0] == "*D_NET":
                if unit is None:
                    fail(f"{path} has nets before its capacitance unit")
                totals[names.get(fields[1], fields[1])] = float(fields[2]) * unit
            elif len(fields) == 2 and fields[0][1:].isdigit() and not totals:
                names[fields[0]] = fields[1]
    if not totals:
        fail(f"no net in {path}")
    return {name.replace("\\", ""): value for name, value in totals.items()}


# Read a dump of net names and estimated wire capacitance
def read_dump(path):
    values = {}
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.rsplit(" ", 1)
            try:
                values[fields[0].replace("\\", "")] = float(fields[1])
            except (IndexError, ValueError):
                fail(f"unparsed line {number} in {path}: {line.strip()}")
    if not values:
        fail(f"no net in {path}")
    return values


def main():
    if len(sys.argv) < 3:
        fail("usage: wire_estimates.py SPEF LABEL=DUMP ...")
    extracted = read_spef(sys.argv[1])
    sessions = []
    for argument in sys.argv[2:]:
        label, _, path = argument.partition("=")
        sessions.append((label, read_dump(path)))

    # Compare the nets that every reading has, leaving out the smallest
    common = [name for name, value in extracted.items()
              if value > SMALLEST_PF and all(name in values for _, values in sessions)]
    if len(common) < 0.5 * len(extracted):
        fail(f"only {len(common)} of {len(extracted)} extracted nets are in every estimate")
    longest = sorted(common, key=lambda name: -extracted[name])[:LONGEST_NETS]
    print(f"wire estimates: {len(common)} nets over {SMALLEST_PF * 1000:.0f} fF in the extraction and every estimate")
    print(f"{'session':10s} {'sum ratio':>10s} {'median':>8s} {'10%':>7s} {'90%':>7s} {'largest ' + str(LONGEST_NETS):>14s}")
    for label, values in sessions:
        ratios = [values[name] / extracted[name] for name in common]
        deciles = statistics.quantiles(ratios, n=10)
        total = sum(values[name] for name in common) / sum(extracted[name] for name in common)
        largest = sum(values[name] for name in longest) / sum(extracted[name] for name in longest)
        print(f"{label:10s} {total:10.3f} {statistics.median(ratios):8.3f} {deciles[0]:7.3f} {deciles[-1]:7.3f} {largest:14.3f}")


if __name__ == "__main__":
    main()
