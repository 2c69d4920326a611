# DEF and netlist edits for fault copies

import re
import sys


def read(path):
    with open(path) as file:
        return file.read().split("\n")


def write(lines, path):
    with open(path, "w") as file:
        file.write("\n".join(lines))
    print(f"fault: wrote {path}", flush=True)


def section(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(f"{name} "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith(f"END {name}"))
    return start, end


def net_headers(lines):
    """Map each net to the lines that hold its connections."""
    start, end = section(lines, "NETS")
    headers = {}
    index = start + 1
    while index < end:
        line = lines[index]
        if line.startswith("    - "):
            name = line.split()[1]
            first = index
            while not (" + " in lines[index] or lines[index].lstrip().startswith("+") or lines[index].rstrip().endswith(";")):
                index += 1
            headers[name] = (first, index)
        index += 1
    return headers


def find_pin(lines, headers, inst, pin):
    text = f"( {inst} {pin} )"
    for name, (first, last) in headers.items():
        for index in range(first, last + 1):
            if text in lines[index]:
                return name, index
    return None, None


def move_pin(lines, headers, inst, pin, target):
    """Take a pin off its net and put it on another net."""
    text = f"( {inst} {pin} )"
    source, index = find_pin(lines, headers, inst, pin)
    if source is None:
        sys.exit(f"fault: {inst} {pin} is on no net")
    lines[index] = lines[index].replace(" " + text, "", 1)
    add_pin(lines, headers, inst, pin, target)
    print(f"fault: {inst} {pin} moved from {source} to {target}", flush=True)
    return source


def add_pin(lines, headers, inst, pin, target):
    if target not in headers:
        sys.exit(f"fault: no net {target}")
    first = headers[target][0]
    prefix = f"    - {target} "
    if not lines[first].startswith(prefix):
        sys.exit(f"fault: unexpected net line {lines[first][:80]}")
    lines[first] = prefix + f"( {inst} {pin} ) " + lines[first][len(prefix):]


def connections(lines, headers, name):
    first, last = headers[name]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(lines[first:last + 1]).split(" + ")[0])
