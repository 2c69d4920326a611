#!/usr/bin/env python3
"""Timing arcs of two timing models of one block, and how far each moved"""

import argparse
import sys

from check_timing_model import numbers, parse


def arcs(path):
    """{(pin, related pin, timing type, sense, table, copy): [values]} of a model's only cell"""
    library = parse(open(path).read())
    cells = library.find("cell")
    if len(cells) != 1:
        raise SystemExit(f"compare arcs: FAIL, {path} holds {len(cells)} cells, not one")
    found = {}
    for pin in cells[0].find("pin") + [child for bus in cells[0].find("bus") for child in bus.find("pin")]:
        for timing in pin.find("timing"):
            related = timing.attributes.get("related_pin", "")
            kind = timing.attributes.get("timing_type", "combinational")
            for table in timing.children:
                if "values" not in table.attributes:
                    continue
                values = [value for row in table.attributes["values"] for value in numbers(row)]
                sense = timing.attributes.get("timing_sense", "")
                key = (pin.arguments[0], related, kind, sense, table.kind, "1")
                while key in found:
                    key = key[:5] + (str(int(key[5]) + 1),)
                found[key] = values
    if not found:
        raise SystemExit(f"compare arcs: FAIL, no timing arc in {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--limit-ps", type=float, default=0.5, help="smallest move that is listed")
    arguments = parser.parse_args()

    before = arcs(arguments.before)
    after = arcs(arguments.after)
    print(f"compare arcs: {len(before)} tables in {arguments.before}, {len(after)} in {arguments.after}")
    status = 0
    for key in sorted(set(before) ^ set(after)):
        print(f"compare arcs: FAIL  {' '.join(key)} only in {arguments.before if key in before else arguments.after}")
        status = 1
    moved = []
    resized = []
    for key in sorted(set(before) & set(after)):
        if len(before[key]) != len(after[key]):
            resized.append(key)
            continue
        shift = max(abs(new - old) for old, new in zip(before[key], after[key])) * 1000.0
        if shift >= arguments.limit_ps:
            moved.append((shift, key))
    for shift, key in sorted(moved, reverse=True):
        pin, related, kind, sense, table, copy = key
        print(f"compare arcs: {pin:16s} from {related:12s} {kind:18s} {sense:15s} {table:18s} {copy} moved up to {shift:6.1f} ps")
    for key in resized:
        pin, related, kind, sense, table, copy = key
        print(f"compare arcs: {pin:16s} from {related:12s} {kind:18s} {sense:15s} {table:18s} {copy} "
              f"written with {len(before[key])} values before and {len(after[key])} after, not compared")
    largest = max((shift for shift, _ in moved), default=0.0)
    print(f"compare arcs: {len(moved)} of {len(before)} tables moved by {arguments.limit_ps} ps or more, "
          f"the largest by {largest:.1f} ps")
    sys.exit(status)


if __name__ == "__main__":
    main()
