#!/usr/bin/env python3
"""Print the path classes of class_paths.tcl as a table, with each stack's sum."""
import sys

CLASSES = [
    "i-in address", "i-in enables", "i-in data", "i-in mask", "i-in all",
    "i-out fetch", "i-out host", "i-out all",
    "d-in address", "d-in enables", "d-in data", "d-in mask", "d-in all",
    "d-out load", "d-out dma", "d-out host", "d-out all",
    "a-in address", "a-in enables", "a-in data", "a-in mask", "a-in all", "a-out all",
    "simd operands", "simd alu loop", "accumulate loop", "multiply array", "simd writeback",
    "scalar operands", "scalar result", "host read mux", "fetch control", "cordic", "dma",
    "clock-gate enables", "reset", "ports in", "ports out", "all",
]
STACKS = {"instruction": "i", "data": "d", "audio": "a"}
CHECKS = ["setup", "hold"]


def fail(reason):
    print(f"class table: FAIL, {reason}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: class_table.py TABLE.tsv")
    rows = {}
    advances = []
    corners = []
    with open(sys.argv[1], encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                fail(f"line {number} has {len(fields)} fields, expected 8")
            name, check, corner = fields[:3]
            if corner not in corners:
                corners.append(corner)
            if name.startswith("advance "):
                advances.append((name.split()[1], check, corner, float(fields[3]), float(fields[4])))
                continue
            if name not in CLASSES or check not in CHECKS:
                fail(f"line {number} names an unknown class or check: {name} {check}")
            rows[(name, check, corner)] = (float(fields[3]), float(fields[4]), int(fields[5]), fields[6], fields[7])
    if len(corners) < 2:
        fail(f"corners read: {', '.join(corners) or 'none'}, expected a slow and a fast one")
    missing = [f"{name} {check} {corner}" for name in CLASSES for check in CHECKS for corner in corners
               if (name, check, corner) not in rows]
    if missing:
        fail(f"{len(missing)} classes missing, first {missing[0]}")

    # Class table, slack in ns, WNS / TNS / failing endpoints
    header = f"{'class':20}" + "".join(f" | {corner[:4] + ' ' + check:>24}" for corner in corners for check in CHECKS)
    print(header)
    print("-" * len(header))
    for name in CLASSES:
        cells = []
        for corner in corners:
            for check in CHECKS:
                wns, tns, count, _, _ = rows[(name, check, corner)]
                cells.append(f"{wns:7.3f} {tns:9.3f} {count:5d}")
        print(f"{name:20}" + "".join(f" | {cell:>24}" for cell in cells))
    print()

    # Worst paths at the first corner
    for name in CLASSES:
        wns, _, _, start, end = rows[(name, "setup", corners[0])]
        print(f"worst setup {name:20} {wns:7.3f}  {start} -> {end}")
    print()

    # Each stack's sum of the worst path in and the worst read out, setup
    for corner in corners:
        for stack, short in STACKS.items():
            into = rows[(f"{short}-in all", "setup", corner)][0]
            for out in [name for name in CLASSES if name.startswith(f"{short}-out ")]:
                value = rows[(out, "setup", corner)][0]
                print(f"sum {corner} {stack:12} in {into:7.3f} + {out:14} {value:7.3f} = {into + value:7.3f}")
    print()

    # Advance of each memory
    if not advances:
        fail("no advance in the table")
    for stack, bank, corner, advance, arrival in advances:
        print(f"advance {corner} {stack:12} {bank:40} {advance:7.3f} ns (A_CLK at {arrival:.3f} ns)")


main()
