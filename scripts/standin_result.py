#!/usr/bin/env python3
"""Judge the stand-in run of coverage, mutants and faults from its report.

Usage: standin_result.py REPORT.json CHECK [CHECK ...]

Every item of each named check must pass. The one exception is the item that
says a pending row of the real description has nothing failing under it,
since the stand-in leaves out the very run that the row holds open.
"""
import json
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    failed = 0
    for name in sys.argv[2:]:
        check = report["checks"].get(name)
        if check is None:
            print(f"stand-in: FAIL, {name} did not run")
            failed += 1
            continue
        for item in check.get("items", []):
            text = item.get("text", "")
            if item.get("status") == "pass":
                print(f"stand-in: pass  {name} {item['name']}: {text}")
            elif item["name"].startswith("pending/") and "nothing fails under the pending row" in text:
                print(f"stand-in: held  {name} {item['name']}: {text}")
            else:
                print(f"stand-in: FAIL  {name} {item['name']}: {text}")
                failed += 1
        if not check.get("items"):
            print(f"stand-in: FAIL, {name} has no items")
            failed += 1
    print("stand-in: passed" if failed == 0 else f"stand-in: FAILED, {failed} items")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
