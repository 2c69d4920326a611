# Last flop of a scan chain moved far from its scan output

import re
import sys

import layout_edit

source, target, flop = sys.argv[1:4]
lines = layout_edit.read(source)
start, end = layout_edit.section(lines, "COMPONENTS")

# Move the flop to the middle of the core, about 1.2 mm of wire from the south-west ports
far_x, far_y = 550080, 763560
placed = re.compile(r"^(\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;.*)$")
moved = False
for index in range(start, end):
    match = placed.match(lines[index])
    if match and match.group(2) == flop:
        lines[index] = f"{match.group(1)}{far_x} {far_y}{match.group(5)}"
        print(f"fault: {flop} moved from ({match.group(3)}, {match.group(4)}) to ({far_x}, {far_y})", flush=True)
        moved = True
        break
if not moved:
    sys.exit(f"fault: no placed component {flop}")
layout_edit.write(lines, target)
