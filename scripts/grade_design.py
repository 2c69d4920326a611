#!/usr/bin/env python3
"""Set a design description's core clock and the bench's core period to a speed grade's."""

import json
import sys


def main():
    path, period, sdc = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    with open(path) as handle:
        design = json.load(handle)

    # Core clock of the grade
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        sys.exit(f"grade design: {path} has {len(clocks)} core_clk entries")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period

    # Bench runs at the grade's core period
    bench = design["bench"]
    if any("+period_ns=" in plusargs for plusargs in bench["plusargs"]):
        sys.exit(f"grade design: {path} already sets a bench period")
    bench["plusargs"] = [f"{plusargs} +period_ns={period:.2f}" for plusargs in bench["plusargs"]]
    design["flow"]["sdc"] = [sdc]

    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"grade design: {path}, core_clk {period:.2f} ns in the description and {len(bench['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
