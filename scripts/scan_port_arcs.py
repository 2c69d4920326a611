#!/usr/bin/env python3
"""Scan port arcs of timing models side by side"""

import argparse
import re

from compare_arcs import arcs

# Arcs read at the first point of each table (fastest clock edge, smallest load)
COLUMNS = [
    ("clock to output", "scan_out", "rising_edge", "cell_rise"),
    ("setup", "scan_in", "setup_rising", "rise_constraint"),
    ("hold", "scan_in", "hold_rising", "rise_constraint"),
]


def figures(path):
    """{(column, chain): ns}, the largest over a pin's copies of an arc"""
    found = {}
    for (pin, _related, kind, _sense, table, _copy), values in arcs(path).items():
        match = re.fullmatch(r"(scan_in|scan_out)\[(\d+)\]", pin)
        if not match:
            continue
        for column, port, column_kind, column_table in COLUMNS:
            if match.group(1) == port and kind == column_kind and table == column_table:
                key = (column, int(match.group(2)))
                found[key] = max(found.get(key, values[0]), values[0])
    if not found:
        raise SystemExit(f"scan port arcs: FAIL, no scan port arc in {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models", nargs="+", help="label=path of each timing model")
    arguments = parser.parse_args()
    models = [entry.split("=", 1) for entry in arguments.models]
    tables = [(label, figures(path)) for label, path in models]
    chains = sorted({chain for _, table in tables for _, chain in table})
    print("arc".ljust(18) + "chain " + "".join(label.rjust(12) for label, _ in tables))
    for column, _, _, _ in COLUMNS:
        for chain in chains:
            cells = []
            for _, table in tables:
                value = table.get((column, chain))
                if value is None:
                    raise SystemExit(f"scan port arcs: FAIL, no {column} arc of chain {chain}")
                cells.append(f"{value:.3f}".rjust(12))
            print(column.ljust(18) + str(chain).rjust(5) + " " + "".join(cells))


if __name__ == "__main__":
    main()
