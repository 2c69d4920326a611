# Slice placement check

import re
import sys

# Take the slice count that the table must hold, when one is given
arguments = sys.argv[1:]
slice_count = None
if "--slices" in arguments:
    index = arguments.index("--slices")
    slice_count = int(arguments[index + 1])
    del arguments[index:index + 2]
slots_file, def_file = arguments[0], arguments[1]
tolerance = float(arguments[2]) if len(arguments) > 2 else 5.0


def plain(name):
    return name.replace("\\", "")


# Read the slots
slots = {}
with open(slots_file) as table:
    header = table.readline().rstrip("\n").split("\t")
    for line in table:
        row = dict(zip(header, line.rstrip("\n").split("\t")))
        if "port" in row:
            # A register in front of its output pin: the table names the port, not a bit
            slots[plain(row["instance"])] = (row["port"], 0, f"pin at y {row['pin_y_um']}",
                                             float(row["x_um"]), float(row["y_um"]))
            continue
        place = f"slice {row['slice']}" if "slice" in row else f"row {row['row']}"
        slots[plain(row["instance"])] = (row["register"], int(row["bit"]), place,
                                         float(row["x_um"]), float(row["y_um"]))
print(f"check slices: {len(slots)} slots from {slots_file}")
slices = {place for _, _, place, _, _ in slots.values() if place.startswith("slice ")}
if slice_count is not None:
    print(f"check slices: {len(slices)} slices in the table, {slice_count} required")

# Read the placed components
with open(def_file) as layout:
    text = layout.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
places = {}
for entry in components.split(";"):
    match = re.search(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
    if match:
        places[plain(match.group(1))] = (int(match.group(2)) / units, int(match.group(3)) / units)
print(f"check slices: {len(places)} placed components in {def_file}")

# Compare every flop with its slot
misses = []
worst = 0.0
for name, (register, bit, place, x, y) in sorted(slots.items()):
    if name not in places:
        misses.append(f"{name} ({register}[{bit}], {place}) is not placed")
        continue
    distance = ((places[name][0] - x) ** 2 + (places[name][1] - y) ** 2) ** 0.5
    worst = max(worst, distance)
    if distance > tolerance:
        misses.append(f"{name} ({register}[{bit}], {place}) lies {distance:.2f} um from its slot")

for miss in misses[:20]:
    print(f"check slices: FAIL  {miss}")
print(f"check slices: worst distance {worst:.2f} um, limit {tolerance:.2f} um")
count_wrong = slice_count is not None and len(slices) != slice_count
if count_wrong:
    print(f"check slices: FAIL  {len(slices)} slices in {slots_file}, {slice_count} required")
if not slots or misses or count_wrong:
    print(f"check slices: FAILED, {len(misses)} of {len(slots)} flops")
    sys.exit(1)
print(f"check slices: passed, {len(slots)} flops")
