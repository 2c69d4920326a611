#!/usr/bin/env python3
"""Write a design description without the bench runs that a pending row holds open.

Usage: standin_design.py DESIGN.json OUTPUT.json TEXT [TEXT ...]

A run is left out when its plusargs hold every word of one TEXT. The
stand-in description lets the coverage and mutant checks judge the runs that
pass, while the pending run stays in the real description.
"""
import json
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    source, output, texts = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        design = json.load(handle)
    runs = design["bench"]["plusargs"]
    kept, dropped = [], []
    for run in runs:
        words = run.split()
        if any(all(word in words for word in text.split()) for text in texts):
            dropped.append(run)
        else:
            kept.append(run)
    if len(dropped) != len(texts):
        sys.exit(f"stand-in design: {len(dropped)} runs matched {len(texts)} texts in {source}")
    design["bench"]["plusargs"] = kept
    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    for run in dropped:
        print(f"stand-in design: left out {run}")
    print(f"stand-in design: {output}, {len(kept)} of {len(runs)} bench runs")


if __name__ == "__main__":
    main()
