# Last flop of a scan chain moved to the middle of the core

import re
import sys

import layout_edit

source, target, flop = sys.argv[1:4]
lines = layout_edit.read(source)
start, end = layout_edit.section(lines, "COMPONENTS")

# Find the middle of the die, which suits any outline
die = next((re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line) for line in lines
            if line.startswith("DIEAREA ")), None)
if die is None:
    sys.exit(f"fault: no DIEAREA in {source}")
left, bottom, right, top = (int(value) for value in die.groups())
far_x, far_y = (left + right) // 2, (bottom + top) // 2

# Move the flop there
placed = re.compile(r"^(\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;.*)$")
moved = False
for index in range(start, end):
    match = placed.match(lines[index])
    if match and match.group(2) == flop:
        lines[index] = f"{match.group(1)}{far_x} {far_y}{match.group(5)}"
        print(f"fault: {flop} moved from ({match.group(3)}, {match.group(4)}) to the middle of the die ({far_x}, {far_y})",
              flush=True)
        moved = True
        break
if not moved:
    sys.exit(f"fault: no placed component {flop}")
layout_edit.write(lines, target)
