#!/usr/bin/env python3
"""Print the settings of a sign-off configuration with its included files merged.

Usage: merged_settings.py CONFIG [--root DIR] [--git REV]

Included files add up: tables merge key by key, arrays of tables are joined
in the order of the include list, then the configuration's own entries. A key
set by two files is an error, as in the sign-off command. The output is
canonical JSON, so two versions of a configuration can be compared with diff.
With --git REV, the configuration and its includes are read from that commit.
"""
import json
import subprocess
import sys
import tomllib


def read(path, root, rev):
    if rev:
        text = subprocess.run(["git", "-C", root, "show", f"{rev}:{path}"],
                              check=True, capture_output=True, text=True).stdout
    else:
        with open(f"{root}/{path}", encoding="utf-8") as handle:
            text = handle.read()
    return tomllib.loads(text)


def merge(into, part, where):
    for key, value in part.items():
        if key not in into:
            into[key] = value
        elif isinstance(into[key], dict) and isinstance(value, dict):
            merge(into[key], value, f"{where}.{key}")
        elif isinstance(into[key], list) and isinstance(value, list) and \
                all(isinstance(item, dict) for item in into[key] + value):
            into[key] = into[key] + value
        else:
            sys.exit(f"merged settings: {where}.{key} is set twice")


def main():
    args = sys.argv[1:]
    if not args:
        sys.exit(__doc__)
    config, root, rev = args[0], ".", None
    if "--root" in args:
        root = args[args.index("--root") + 1]
    if "--git" in args:
        rev = args[args.index("--git") + 1]
    own = read(config, root, rev)
    variables = own.get("vars", {})
    includes = own.pop("include", [])
    if isinstance(includes, str):
        includes = [includes]
    merged = {}
    for name in includes:
        for key, value in variables.items():
            name = name.replace(f"${key}", value)
        merge(merged, read(name, root, rev), name)
    merge(merged, own, config)
    json.dump(merged, sys.stdout, indent=1, sort_keys=True)
    print()


main()
