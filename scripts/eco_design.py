#!/usr/bin/env python3
"""Design description of the patched copy, with its paths seen from the project root."""

import json
import sys


def main():
    source, output = sys.argv[1], sys.argv[2]
    with open(f"{source}/design.json") as handle:
        design = json.load(handle)

    # Point every file of the copy at the copy
    def moved(paths):
        return [f"{source}/{path}" for path in paths]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design["inc"])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = moved(bench.get(key) or [])
    design["model"] = f"{source}/{design['model']}"

    # Read the test cases of the copy
    bench["plusargs"] = [f"{plusargs} +case_root={source}/tests/cases" for plusargs in bench["plusargs"]]

    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco design: {output}, {len(design['files'])} RTL files, {len(bench['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
