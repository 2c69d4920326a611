#!/usr/bin/env python3
"""Capacitance per micron of each routing layer, fitted to a routed DEF and its extraction."""

import re
import sys

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SMALLEST_PF = 0.002


def fail(reason):
    print(f"wire fit: FAIL, {reason}")
    sys.exit(1)


# Sum each net's routed length on each layer and count its vias
def read_def(path):
    lengths = {}
    vias = {}
    unit = None
    net = None
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                text = line.strip()
                if text.startswith("- "):
                    net = text.split()[1].replace("\\", "")
                    lengths[net] = [0.0] * len(LAYERS)
                    vias[net] = 0
                    continue
                match = re.match(r"^(?:\+ ROUTED|NEW) (\S+) (.*)$", text)
                if not match or net is None:
                    continue
                layer, rest = match.groups()
                if re.search(r"\bVia\S*", rest):
                    vias[net] += 1
                if layer not in LAYERS:
                    continue
                previous = None
                for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest.split("RECT")[0]):
                    if previous is None:
                        previous = (int(x), int(y))
                        continue
                    point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    lengths[net][LAYERS.index(layer)] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    previous = point
    if unit is None or not lengths:
        fail(f"no units or no routed nets in {path}")
    return {net: [value / unit for value in values] for net, values in lengths.items()}, vias


# Read each net's total wire capacitance from a SPEF without pin capacitance
def read_spef(path):
    names = {}
    totals = {}
    unit = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*C_UNIT":
                unit = float(fields[1]) * {"PF": 1.0, "FF": 1e-3}[fields[2]]
            elif fields[0] == "*D_NET":
                totals[names.get(fields[1], fields[1]).replace("\\", "")] = float(fields[2]) * unit
            elif len(fields) == 2 and fields[0][1:].isdigit() and not totals:
                names[fields[0]] = fields[1]
    if not totals:
        fail(f"no net in {path}")
    return totals


# Solve the normal equations by Gaussian elimination
def solve(matrix, vector):
    size = len(vector)
    rows = [matrix[i][:] + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-12:
            fail("the routed lengths leave a layer undetermined")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def main():
    if len(sys.argv) != 4:
        fail("usage: wire_fit.py ROUTED.def EXTRACTED.spef SCALE")
    lengths, vias = read_def(sys.argv[1])
    totals = read_spef(sys.argv[2])
    scale = float(sys.argv[3])

    # Fit capacitance = sum of per-layer values times length, plus a value per via
    samples = [(lengths[net] + [vias[net]], totals[net]) for net in lengths
               if net in totals and totals[net] > SMALLEST_PF and sum(lengths[net]) > 0]
    if len(samples) < 1000:
        fail(f"only {len(samples)} nets to fit")
    size = len(LAYERS) + 1
    matrix = [[sum(x[i] * x[j] for x, _ in samples) for j in range(size)] for i in range(size)]
    vector = [sum(x[i] * c for x, c in samples) for i in range(size)]
    values = solve(matrix, vector)
    print(f"wire fit: {len(samples)} nets over {SMALLEST_PF * 1000:.0f} fF, extracted values divided by {scale}")
    for layer, value in zip(LAYERS, values):
        print(f"wire fit: {layer} {value / scale:.3E} pF/um")
    print(f"wire fit: via {values[-1] * 1000:.4f} fF each")


if __name__ == "__main__":
    main()
