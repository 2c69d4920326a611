# Slice flop moved off its slot

import re
import sys

import layout_edit

source, target, table, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
with open(table) as file:
    header = file.readline().rstrip("\n").split("\t")
    first = dict(zip(header, file.readline().rstrip("\n").split("\t")))
flop = first["instance"]
lines = layout_edit.read(source)
start, end = layout_edit.section(lines, "COMPONENTS")
units = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS "))

# Shift the first flop of the table east by the given distance
placed = re.compile(r"^(\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;.*)$")
for index in range(start, end):
    match = placed.match(lines[index])
    if match and match.group(2) == flop:
        x = int(match.group(3)) + round(shift * units)
        lines[index] = f"{match.group(1)}{x} {match.group(4)}{match.group(5)}"
        print(f"fault: {flop} ({first['register']}[{first['bit']}]) moved {shift:g} um east, to x = {x / units:.2f} um",
              flush=True)
        break
else:
    sys.exit(f"fault: no placed component {flop}")
layout_edit.write(lines, target)
