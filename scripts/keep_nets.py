#!/usr/bin/env python3
"""Copy RTL files with a keep attribute on named declarations, for a reference synthesis."""

import re
import shutil
import sys
from pathlib import Path


def main():
    keep_list, output = sys.argv[1], Path(sys.argv[2])
    files = sys.argv[3:]
    wanted = {}
    for line in open(keep_list):
        words = line.split("#")[0].split()
        if words:
            wanted.setdefault(words[0], []).append(words[1])

    for path in files:
        target = output / path
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(path, target)
        if path not in wanted:
            continue
        text = target.read_text()
        for name in wanted.pop(path):
            pattern = rf"^(\s*)logic(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)};"
            text, count = re.subn(pattern, rf"\1(* keep *) logic\g<2>{name};", text, count=1, flags=re.M)
            if count != 1:
                sys.exit(f"keep nets: FAIL, no declaration of {name} in {path}")
            print(f"keep nets: {path} {name}")
        target.write_text(text)
    if wanted:
        sys.exit(f"keep nets: FAIL, files not among the RTL: {' '.join(wanted)}")


if __name__ == "__main__":
    main()
