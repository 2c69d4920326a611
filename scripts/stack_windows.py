#!/usr/bin/env python3
"""Advance window of each 512x64 stack from a class table, and whether the advance lies inside it."""
import sys

MARGIN = 0.10
STACKS = {"instruction": "i", "data": "d"}


def fail(reason):
    print(f"stack windows: FAIL, {reason}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: stack_windows.py TABLE.tsv")

    # Read the worst slack of every class and the advance of every bank
    slack = {}
    advances = {}
    with open(sys.argv[1], encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                fail(f"line {number} has {len(fields)} fields, expected 8")
            name, second, corner = fields[:3]
            try:
                value = float(fields[3])
            except ValueError:
                fail(f"line {number} has no slack: {fields[3]}")
            if name.startswith("advance "):
                advances.setdefault((name.split()[1], corner), []).append(value)
            else:
                slack[(name, second, corner)] = value
    slow = [corner for (_, corner) in advances if corner.startswith("slow")]
    fast = [corner for (_, corner) in advances if corner.startswith("fast")]
    if not slow or not fast:
        fail("the table needs a slow and a fast corner")
    slow, fast = slow[0], fast[0]

    # Judge each stack on its slow-corner classes and its fast-corner hold
    # The lower end is the larger of the setup end and the hold end, with the
    # fast-corner hold at the bank inputs taken one to one against the advance.
    failed = []
    print(f"{'stack':12} {'in':>7} {'out':>7} {'hold':>7} {'advance':>8}  window")
    for stack, short in STACKS.items():
        keys = [(f"{short}-in all", "setup", slow), (f"{short}-out all", "setup", slow), (f"{short}-in all", "hold", fast)]
        missing = [" ".join(key) for key in keys if key not in slack]
        if missing or (stack, slow) not in advances:
            fail(f"the {stack} stack lacks {', '.join(missing) or 'its advance'}")
        into, out, hold = (slack[key] for key in keys)
        banks = advances[(stack, slow)]
        advance = sum(banks) / len(banks)
        least = max(advance + MARGIN - out, advance - hold + MARGIN)
        most = advance + into - MARGIN
        if least > most:
            verdict = "none"
            failed.append(f"{stack} has no window")
        else:
            inside = min(advance - least, most - advance)
            verdict = f"{least:.3f} to {most:.3f}, advance inside by {inside:.3f}"
            if inside < 0:
                verdict = f"{least:.3f} to {most:.3f}, advance outside by {-inside:.3f}"
                failed.append(f"{stack} advance {advance:.3f} outside {least:.3f} to {most:.3f}")
        print(f"{stack:12} {into:+7.3f} {out:+7.3f} {hold:+7.3f} {advance:8.3f}  {verdict}")

    if failed:
        fail("; ".join(failed))
    print("stack windows: PASS")


main()
