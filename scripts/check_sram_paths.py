#!/usr/bin/env python3
"""Check that an ECO left every net on a path from an SRAM output with its driver and loads."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_match  # noqa: E402


def main():
    liberty, start_path, final_path = sys.argv[1:4]
    cells = eco_match.read_liberty(liberty)
    start = eco_match.Netlist(start_path, cells)
    final = eco_match.Netlist(final_path, cells)
    reached = eco_match.sram_reachable(start)
    print(f"sram paths: {len(reached)} nets on paths from SRAM outputs in {start_path}")

    # Compare the driver's cell and the loads of each such net
    changed = 0
    for net in sorted(reached):
        before = start.driver.get(net)
        after = final.driver.get(net)
        if before is None or after is None or before[:2] != after[:2]:
            print(f"sram paths: FAIL  {net} has another driver ({before} before, {after} after)")
            changed += 1
            continue
        if before[0] == "cell" and start.instances[before[1]][0] != final.instances[after[1]][0]:
            print(f"sram paths: FAIL  {net} is driven by a resized cell")
            changed += 1
        loads_before = sorted(start.loads.get(net, []))
        loads_after = sorted(final.loads.get(net, []))
        if loads_before != loads_after:
            added = sorted(set(loads_after) - set(loads_before))
            removed = sorted(set(loads_before) - set(loads_after))
            print(f"sram paths: FAIL  {net} loads changed, added {added}, removed {removed}")
            changed += 1
    if changed:
        print(f"sram paths: FAILED, {changed} nets changed")
        sys.exit(1)
    print(f"sram paths: PASS, every net on a path from an SRAM output keeps its driver and loads")


if __name__ == "__main__":
    main()
